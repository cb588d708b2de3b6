set root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(LEVEL)
set corner $::env(CORNER)
set build_dir $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set report_dir $::env(REPORT_DIR)
set breaking [expr {[info exists ::env(BREAK)] && $::env(BREAK) ne ""}]
file mkdir $report_dir

# the constraints' mode, func unless the run names one
set ::SIGNOFF_MODE func
set run "$level $corner"
if {[info exists ::env(MODE)]} {
  set ::SIGNOFF_MODE $::env(MODE)
  append run " $::SIGNOFF_MODE"
}

proc fail {message} {
  puts "FAIL $::check $::run: $message"
  exit 1
}
if {$::SIGNOFF_MODE ni {func shift}} {
  fail "no mode $::SIGNOFF_MODE in the constraints"
}

proc input {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}

# any warning while reading means a netlist, parasitics or constraints file that was not fully read
proc quietly {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    fail "$step: $message"
  }
  if {[regexp -line {^(Warning|Error).*$} $text line]} {
    fail "$step: $line"
  }
}

# The eco revision is the base top's layout with the eco pipeline in all four places, so it reads the
# base top's netlist and parasitics and the pipeline's from the eco build folder.
set design $level
set folders {}
if {$level eq "kcd_eco"} {
  set design kcd
  set folders {kcd_vpipe kcd_vpipe_eco}
}
proc folder {block} {
  if {[dict exists $::folders $block]} {
    return $::build_dir/[dict get $::folders $block]
  }
  return $::build_dir/$block
}

# srams and partitions of this level, from the flow's own settings
proc setting {block name} {
  set reader [interp create]
  $reader eval source [input $::root/flow/$block/setup.tcl]
  set value [$reader eval set $name]
  interp delete $reader
  return $value
}
set partitions [setting $design partitions]
set srams [setting $design macro_masters]
foreach partition $partitions {
  lappend srams {*}[setting $partition macro_masters]
}
set srams [lsort -unique $srams]

# liberty of one corner
set view [dict get {slow SS fast FF} $corner]
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${view}_nldm_211120 INVBUF_${vt}_${view}_nldm_220122 OA_${vt}_${view}_nldm_211120 \
                     SIMPLE_${vt}_${view}_nldm_211120 SEQ_${vt}_${view}_nldm_220123] {
    read_liberty [input $lib_dir/asap7sc7p5t_$name.lib]
  }
}
# the sram views are typical only, renamed for the fast corner
foreach sram $srams {
  read_liberty [input $lib_dir/$sram[expr {$corner eq "fast" ? "_fast" : ""}].lib]
}

# netlists of every level, linked at this one
set netlists [list [input [folder $design]/6_final.v]]
set parasitics [list {} [input [folder $design]/6_final.spef]]
foreach partition $partitions {
  lappend netlists [input [folder $partition]/6_final.v]
}
quietly link {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $design
}

# parasitics of every level, each partition's copy under its instance path
set copies {}
foreach partition $partitions {
  if {![llength [get_cells -quiet -filter "ref_name == $partition" *]]} {
    fail "no instance of $partition in $design"
  }
  foreach instance [get_cells -quiet -filter "ref_name == $partition" *] {
    lappend copies [get_full_name $instance]
    lappend parasitics [get_full_name $instance] [input [folder $partition]/6_final.spef]
  }
}
quietly parasitics {
  foreach {path spef} $parasitics {
    if {$path eq ""} {
      read_spef $spef
    } else {
      read_spef -path $path $spef
    }
  }
}
puts "read: [llength $netlists] netlists, [expr {[llength $parasitics] / 2}] parasitics files at $corner"
foreach netlist $netlists {
  puts "read: $netlist"
}

# one sign-off mode with the tree built
set ::clock_tree_built 1
set constraints [input $root/constraints/$design.sdc]
quietly constraints {
  source $constraints
}
set_propagated_clock [all_clocks]

# The top's constraints leave the srams' derate to the partitions, whose views carry it, so it is
# repeated here for the flat netlist.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
