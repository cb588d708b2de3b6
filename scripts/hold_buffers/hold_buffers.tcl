set level $::env(LEVEL)
set stage $::env(STAGE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
read_db $::env(BUILD_DIR)/$level/$stage.odb
set block [ord::get_db_block]

proc buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The loads a hold cell's edge ends at, through any buffers after it: scan when all are scan inputs
# or scan out ports, sram when one is an sram pin, partition when one is a partition's functional
# input at the top, functional otherwise.
proc kind {inst} {
  set kind scan
  set nets [list [[$inst findITerm Y] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach port [$net getBTerms] {
      if {![string match scan_out* [$port getName]]} {
        set kind functional
      }
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      if {[[$cell getMaster] isBlock] && [string match fakeram* [[$cell getMaster] getName]]} {
        return sram
      }
      if {[[$cell getMaster] isBlock]} {
        if {![string match scan_in* [[$load getMTerm] getName]]} {
          return partition
        }
        continue
      }
      if {[buffer $cell]} {
        lappend nets [[$cell findITerm Y] getNet]
      } elseif {[[$load getMTerm] getName] ne "SI"} {
        set kind functional
      }
    }
  }
  return $kind
}

# where a hold cell's edge starts, through any buffers ahead of it: an input port, or a cell
proc source {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return cell
}

set counts {scan 0 sram 0 partition 0 functional 0}
set functional {port 0 cell 0}
set masters {}
set cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [[$inst getMaster] isBlock]} continue
  incr cells
  if {![regexp {^(hold|fixhold)} [lindex [split [$inst getName] /] end]] || ![buffer $inst]} continue
  set kind [kind $inst]
  dict incr counts $kind
  if {$kind eq "functional"} {
    dict incr functional [source $inst]
  }
  dict incr masters [[$inst getMaster] getName]
}

set total [tcl::mathop::+ {*}[dict values $counts]]
set out [open $report_dir/hold_buffers_$stage.rpt w]
puts $out [format "%s %s: %d hold buffers of %d cells (%.1f%%)" $level $stage $total $cells [expr {100.0 * $total / $cells}]]
dict for {kind count} $counts {
  puts $out [format "  %-11s %5d" $kind $count]
}
puts $out [format "  functional from input ports %d, from cells %d" [dict get $functional port] [dict get $functional cell]]
dict for {master count} $masters {
  puts $out [format "  %-20s %5d" $master $count]
}
close $out
puts [exec cat $report_dir/hold_buffers_$stage.rpt]
