# kinds by the names that synthesis and each flow step give, so a cell that no rule names fails the run
set level $::env(LEVEL)
read_db $::env(ODB)
# BREAK renames one synthesized cell, which must fail
if {[info exists ::env(BREAK)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^_[0-9]+_$} [$inst getName]]} {
      $inst rename renamed_cell
      break
    }
  }
}
set kinds {"logic and registers" 0 "hold buffers" 0 "timing and port buffers" 0 "clock tree" 0 "taps and end caps" 0}
set unknown {}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set leaf [lindex [split [$inst getName] /] end]
  if {[[$inst getMaster] isBlock]} {
    incr macros
    continue
  }
  if {[string match FILLER* $master]} continue
  if {[string match TAPCELL* $master]} {
    set kind "taps and end caps"
  } elseif {[string match ICG* $master] || [regexp {^(clk|delaybuf)} $leaf]} {
    set kind "clock tree"
  } elseif {[regexp {^(hold|fixhold)} $leaf]} {
    set kind "hold buffers"
  } elseif {[regexp {^(input|output|place|load_slew|wire|rebuffer|split|clone|fix|max_length|fanout|repeat|slewbuf)} $leaf]} {
    set kind "timing and port buffers"
  } elseif {[regexp {^(eco)?_[0-9]+_$} $leaf] || [string match {*$*} $leaf] || ([regexp {lockup} $leaf] && [string match DLL* $master])} {
    set kind "logic and registers"
  } else {
    lappend unknown "[$inst getName] $master"
    continue
  }
  dict incr kinds $kind
}
# Cells of the repairs' dont-use list, read from the flow's own setting. Synthesis places the clock
# gates, hold repair lifts the list for its delay cells, and fill is placed last, so these are listed
# apart and any other master is a repair's mistake.
set in [open [file join [file dirname [info script]] .. .. flow lib common.tcl]]
if {![regexp {set repair_dont_use \{([^\}]*)\}} [read $in] -> dont_use]} {
  puts "cell_kinds: FAIL no repair_dont_use in the flow's common.tcl"
  exit 1
}
close $in
set listed {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match FILLER* $master]} continue
  foreach pattern $dont_use {
    if {[string match $pattern $master]} {
      dict incr listed $master
      break
    }
  }
}
set intended {ICGx* HB*xp67* DLLx1_*}

set total [tcl::mathop::+ {*}[dict values $kinds]]
puts [format "cell_kinds: %s %s, %d cells and %d macros" $level $::env(ODB) $total $macros]
dict for {kind count} $kinds {
  puts [format "cell_kinds:   %-24s %6d" $kind $count]
}
dict for {master count} $listed {
  set placed [expr {[lsearch -glob -inline [lmap pattern $intended {string match $pattern $master}] 1] eq "" ? "by a repair" : "on purpose"}]
  puts [format "cell_kinds:   dont-use list %-22s %6d %s" $master $count $placed]
}
if {[llength $unknown]} {
  foreach cell [lrange $unknown 0 19] {
    puts "cell_kinds: no kind for $cell"
  }
  puts "cell_kinds: FAIL [llength $unknown] cells of no kind"
  exit 1
}
