source [file join [file dirname [info script]] .. .. flow lib common.tcl]

set set_dir $::env(SET_DIR)
set run "$design [file tail $::env(SDC)]"

proc fail {message} {
  puts "FAIL read_sdc $::run: $message"
  exit 1
}

proc input {path} {
  if {![file readable $path]} {
    fail "missing $path"
  }
  return $path
}
set sdc [input $::env(SDC)]

# any warning means a file that the tool did not take whole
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

# an eco level reads its partitions' views from the folders that make names
if {[info exists ::env(PARTITION_DIRS)]} {
  proc partition_view {partition suffix} {
    return [dict get $::env(PARTITION_DIRS) $partition]/$partition$suffix
  }
}

# a copy with one input port renamed, which must fail
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
  set in [open $sdc]
  set text [read $in]
  close $in
  if {![regexp {\nset_input_delay [^\n]*\[get_ports \{([^\}]+)\}\]\n} $text -> port]} {
    fail "no input delay to break"
  }
  puts "break: $port renamed in a copy of $sdc"
  set out [file tempfile sdc broken.sdc]
  puts -nonewline $out [string map [list "\[get_ports \{$port\}\]" "\[get_ports \{${port}_renamed\}\]"] $text]
  close $out
}

# liberty of every corner, as the flow reads it
dict set corner_views typical TT
set corners {slow typical fast}
suppress_msg 1212
define_corners {*}$corners
foreach corner $corners {
  foreach file [liberty_files [dict get $corner_views $corner]] {
    read_liberty -corner $corner [input $file]
  }
}

set netlist [input $set_dir/$design.v]
quietly link {
  read_verilog $netlist
  link_design $design
}

# sign-off's parasitics, one file a corner
foreach corner $corners {
  set spef [input $set_dir/[dict get $corner_views $corner].spef]
  quietly parasitics {
    read_spef -corner $corner $spef
  }
}

quietly constraints {
  read_sdc $sdc
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [format "%s %.1f ps" [get_name $clock] [get_property $clock period]]
}
if {![llength $clocks]} {
  fail "no clock"
}
puts "PASS read_sdc $run: [join $clocks {, }] with $netlist and sign-off's parasitics at [join $corners {, }]"
