set level $::env(LEVEL)
set stage $::env(STAGE)
set database $::env(BUILD_DIR)/$level/$stage.odb
set slvt_limit $::env(SLVT_LIMIT)
set channel_limit $::env(CHANNEL_LIMIT)
set report_dir $::env(REPORT_DIR)
set breaking [expr {[info exists ::env(BREAK)] && $::env(BREAK) ne ""}]
set failures {}
file mkdir $report_dir

# partitions of this level, from the flow's own settings
set reader [interp create]
$reader eval source [file join [file dirname [info script]] .. .. flow $level setup.tcl]
set partition_masters [$reader eval set partitions]
interp delete $reader

proc fail {message} {
  puts "FAIL cell_mix $::level $::stage: $message"
  exit 1
}

if {![file readable $database]} {
  fail "missing $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# a copy with every cell that has an slvt twin swapped to it, and at the top one partition
# moved 15 um east, which must fail
if {$breaking} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "break: $swapped cells swapped to slvt"
}

# standard cells, taps and macros, without fillers
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $master]}]
    if {[$master getName] in $partition_masters} {
      lappend partitions $inst
    }
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + [area $master]}]
  } elseif {$type ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [area $master]}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
if {!$cells} {
  fail "no standard cell in $database"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]

set report $report_dir/cell_mix_$stage.rpt
set out [open $report w]
puts $out [format "%-36s %12s" "standard cells" $cells]
puts $out [format "%-36s %12s" "slvt cells" $slvt]
puts $out [format "%-36s %11.1f%%" "slvt share" $slvt_share]
puts $out [format "%-36s %12.1f" "standard cell area (um2)" $cell_area]
puts $out [format "%-36s %12.1f" "tap area (um2)" $tap_area]
puts $out [format "%-36s %12.1f" "macro area (um2)" $macro_area]
puts $out [format "%-36s %12.1f" "core area (um2)" $core_area]
puts $out [format "%-36s %11.1f%%" "utilization" $utilization]
if {$slvt_share > $slvt_limit} {
  lappend failures [format "slvt share %.1f%%, limit %s%%" $slvt_share $slvt_limit]
}

if {$breaking && [llength $partitions]} {
  set moved [lindex $partitions 0]
  lassign [$moved getLocation] x y
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + 15 * $dbu}] $y
  puts "break: [$moved getName] moved 15 um east"
}

# channels between facing partitions, with no other partition between them
proc facing {lower upper axis} {
  set across [expr {$axis eq "x" ? "y" : "x"}]
  set a [$lower getBBox]
  set b [$upper getBBox]
  set low [expr {max([$a ${across}Min], [$b ${across}Min])}]
  set high [expr {min([$a ${across}Max], [$b ${across}Max])}]
  if {$high <= $low || [$b ${axis}Min] < [$a ${axis}Max]} {
    return 0
  }
  foreach other $::partitions {
    set box [$other getBBox]
    if {$other in [list $lower $upper]} continue
    if {[$box ${axis}Max] > [$a ${axis}Max] && [$box ${axis}Min] < [$b ${axis}Min] \
        && [$box ${across}Max] > $low && [$box ${across}Min] < $high} {
      return 0
    }
  }
  return 1
}
set channels 0
foreach lower $partitions {
  foreach upper $partitions {
    set a [$lower getBBox]
    set b [$upper getBBox]
    if {[$lower getName] < [$upper getName] && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] \
        && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      lappend failures "[$lower getName] overlaps [$upper getName]"
    }
    foreach axis {x y} {
      if {$lower eq $upper || ![facing $lower $upper $axis]} continue
      set width [expr {double([[$upper getBBox] ${axis}Min] - [[$lower getBBox] ${axis}Max]) / $dbu}]
      set name "[$lower getName] to [$upper getName]"
      puts $out [format "%-36s %12.3f" "channel $name (um)" $width]
      incr channels
      if {$width > $channel_limit} {
        lappend failures [format "channel %s is %.3f um, limit %s um" $name $width $channel_limit]
      }
    }
  }
}
if {[llength $partitions] > 1 && !$channels} {
  lappend failures "no two partitions face each other"
}
close $out
puts [exec cat $report]

set summary [format "%d cells, slvt %.1f%%, utilization %.1f%%" $cells $slvt_share $utilization]
if {[llength $partitions]} {
  append summary ", $channels channels"
}
foreach failure $failures {
  puts "FAIL cell_mix $level $stage: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS cell_mix $level $stage: $summary, in $report"
