set base_file $::env(BASE_ODB)
set eco_file $::env(ECO_ODB)
set breaking [expr {[info exists ::env(BREAK)] && $::env(BREAK) ne ""}]
set failures {}

proc fail {message} {
  puts "FAIL power_grid: $message"
  exit 1
}

# each database in its own session database, so both stay open
proc load {file} {
  if {![file readable $file]} {
    fail "missing $file"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    fail "can't read $file: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "no block in $file"
  }
  return [$chip getBlock]
}

proc supply_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# cut layer and boxes of a via, relative to its origin
proc via_text {via} {
  set layer "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
  set boxes {}
  foreach box [$via getBoxes] {
    set box_layer [$box getTechLayer]
    if {[$box_layer getType] eq "CUT"} {
      set layer [$box_layer getName]
    }
    lappend boxes "[$box_layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  return [list $layer [join [lsort $boxes] ", "]]
}

# one line a special wire shape, its layer first
proc shapes {net} {
  set lines {}
  foreach swire [$net getSWires] {
    set shield [$swire getShield]
    set kind "[$swire getWireType] shield [expr {$shield eq "NULL" ? "none" : [$shield getName]}]"
    foreach box [$swire getWires] {
      set shape [$box getWireShapeType]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [via_text $via] layer boxes
        lassign [$box getViaXY] x y
        lappend lines "$layer via [$via getName] at $x $y $shape $kind masks [$box getViaBottomLayerMask]\
          [$box getViaCutLayerMask] [$box getViaTopLayerMask] boxes $boxes"
      } else {
        lappend lines "[[$box getTechLayer] getName] wire [$box xMin] [$box yMin] [$box xMax] [$box yMax] $shape $kind\
          direction [$box getDirection] mask [$box getLayerMask]"
      }
    }
  }
  return [lsort $lines]
}

set base_block [load $base_file]
set eco_block [load $eco_file]
set dbu [$base_block getDbUnitsPerMicron]

# a copy with one vdd strap moved a track east or north, which must fail
if {$breaking} {
  set net [$eco_block findNet VDD]
  if {$net eq "NULL"} {
    fail "break: no VDD in $eco_file"
  }
  set strap NULL
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {$strap eq "NULL" && ![$box isVia] && [$box getWireShapeType] eq "STRIPE"} {
        set strap $box
        set strap_swire $swire
      }
    }
  }
  if {$strap eq "NULL"} {
    fail "break: VDD has no strap in $eco_file"
  }
  set layer [$strap getTechLayer]
  set pitch [$layer getPitch]
  lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax]] x0 y0 x1 y1
  if {$y1 - $y0 > $x1 - $x0} {
    odb::dbSBox_create $strap_swire $layer [expr {$x0 + $pitch}] $y0 [expr {$x1 + $pitch}] $y1 STRIPE
  } else {
    odb::dbSBox_create $strap_swire $layer $x0 [expr {$y0 + $pitch}] $x1 [expr {$y1 + $pitch}] STRIPE
  }
  odb::dbSBox_destroy $strap
  puts "break: VDD strap [$layer getName] $x0 $y0 $x1 $y1 moved $pitch dbu"
}

# supply wiring, shape by shape
set base_nets [supply_nets $base_block]
set eco_nets [supply_nets $eco_block]
set total 0
puts "shapes in dbu, $dbu a micron"
puts [format "%-8s %-8s %8s %8s" net layer base eco]
foreach name [lsort -unique [concat [dict keys $base_nets] [dict keys $eco_nets]]] {
  if {![dict exists $eco_nets $name]} {
    lappend failures "supply net $name missing in the eco"
    continue
  }
  if {![dict exists $base_nets $name]} {
    lappend failures "supply net $name missing in the base"
    continue
  }
  set base_lines [shapes [dict get $base_nets $name]]
  set eco_lines [shapes [dict get $eco_nets $name]]
  if {![llength $base_lines] || ![llength $eco_lines]} {
    lappend failures "$name has [llength $base_lines] shapes in the base and [llength $eco_lines] in the eco"
    continue
  }
  incr total [llength $base_lines]

  set layers {}
  set count {}
  foreach line $base_lines {
    dict set layers [lindex $line 0] 1
    dict incr count $line
  }
  foreach line $eco_lines {
    dict set layers [lindex $line 0] 1
    dict incr count $line -1
  }
  foreach layer [lsort [dict keys $layers]] {
    set base_count [llength [lsearch -all -exact -index 0 $base_lines $layer]]
    set eco_count [llength [lsearch -all -exact -index 0 $eco_lines $layer]]
    puts [format "%-8s %-8s %8d %8d" $name $layer $base_count $eco_count]
  }

  set differences {}
  dict for {line difference} $count {
    if {$difference > 0} {
      lappend differences "base only ($difference): $line"
    } elseif {$difference < 0} {
      lappend differences "eco only ([expr {-$difference}]): $line"
    }
  }
  if {[llength $differences]} {
    foreach line [lrange $differences 0 4] {
      puts "$name $line"
    }
    lappend failures "$name has [llength $differences] differing shapes"
  }
}
if {!$total} {
  lappend failures "no supply shape to compare"
}

# Fillers are told by master name, as the eco flow does. Their class is CORE SPACER, which in
# this library covers the decaps as well, and those are cells the eco must not touch.
proc placements {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} continue
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] $master]
  }
  return $cells
}

proc place_text {x y orient} {
  return [format "%.3f %.3f %s" [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $orient]
}

# eco cells against the base
set base_cells [placements $base_block]
set eco_cells [placements $eco_block]
set counts {added 0 moved 0 resized 0 removed 0}
dict for {name placement} $eco_cells {
  lassign $placement x y orient master
  if {![dict exists $base_cells $name]} {
    dict incr counts added
    puts "added $name $master at [place_text $x $y $orient]"
    continue
  }
  lassign [dict get $base_cells $name] base_x base_y base_orient base_master
  if {$master ne $base_master} {
    dict incr counts resized
    puts "resized $name $base_master to $master"
  }
  if {[list $x $y $orient] ne [list $base_x $base_y $base_orient]} {
    dict incr counts moved
    puts "moved $name $master from [place_text $base_x $base_y $base_orient] to [place_text $x $y $orient]"
  }
}
dict for {name placement} $base_cells {
  if {![dict exists $eco_cells $name]} {
    lassign $placement x y orient master
    dict incr counts removed
    puts "removed $name $master at [place_text $x $y $orient]"
  }
}

set cell_limit 200
set changed [expr {[dict get $counts added] + [dict get $counts moved]}]
puts "cells added [dict get $counts added] moved [dict get $counts moved] resized [dict get $counts resized]\
  removed [dict get $counts removed], added or moved $changed of $cell_limit"
if {$changed > $cell_limit} {
  lappend failures "$changed cells added or moved, limit $cell_limit"
}

if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "PASS power_grid: $total shapes on [dict size $base_nets] supply nets equal, $changed cells added or moved of $cell_limit"
