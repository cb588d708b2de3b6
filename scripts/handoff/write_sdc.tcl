source [file join [file dirname [info script]] .. .. flow lib common.tcl]

# an eco level reads its partitions' views from the folders that make names
if {[info exists ::env(PARTITION_DIRS)]} {
  proc partition_view {partition suffix} {
    return [dict get $::env(PARTITION_DIRS) $partition]/$partition$suffix
  }
}

# The sdc takes one reference pin for every corner read, the rising-edge flop nearest the mean
# arrival at all of them, so the hand-off file is written from one session of all three.
dict set corner_views typical TT
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {slow typical fast}}]
read_libraries $corners
read_db $build_dir/6_final.odb

# The reference pin is chosen on sign-off's parasitics, which the hand-off set carries, so that the
# integrator's tool finds it where this session did.
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/[dict get $corner_views $corner].spef
}

# read_constraints logs to the build folder's reports, which the base and eco runs of the directory
# share, so this run logs beside its output
set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
set build_dir [file dirname $::env(OUT)]
file mkdir $build_dir/reports
read_constraints

# reference pins against the means they stand for
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner $corners {
    puts [format "sdc: %s reference %s, %s arrival %.1f ps, mean %.1f ps" $clock $label $corner \
      [sta::time_sta_ui [dict get $pins $::clock_arrival::chosen($key) $corner]] \
      [sta::time_sta_ui [dict get $means $corner]]]
  }
}

# write_sdc gives its numbers in the session's units without naming them, and a tool whose first
# library is in ns would read the 1111 ps period as 1111 ns, so the file names its units first.
set_cmd_units -time ps -capacitance fF
set written $::env(OUT).written
write_sdc -no_timestamp $written
set in [open $written]
set text [read $in]
close $in
set out [open $::env(OUT) w]
puts $out "set_units -time ps -capacitance fF"
puts -nonewline $out $text
close $out
file delete $written
puts "sdc: $::SIGNOFF_MODE mode of $design written to $::env(OUT)"
