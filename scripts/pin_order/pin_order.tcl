# Lists a block's signal pins edge by edge, in order along each edge, from its final database.
set odb $::env(ODB)
set out_file $::env(OUT)

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set rows {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    error "pin_order: [$bterm getName] has no pin shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set layer [[$box getTechLayer] getName]
  if {$x <= [$die xMin]} {
    set edge west
    set position $y
  } elseif {$x >= [$die xMax]} {
    set edge east
    set position $y
  } elseif {$y <= [$die yMin]} {
    set edge south
    set position $x
  } elseif {$y >= [$die yMax]} {
    set edge north
    set position $x
  } else {
    set edge [lindex [lsort -real -index 0 [list \
      [list [expr {$x - [$die xMin]}] west $y] [list [expr {[$die xMax] - $x}] east $y] \
      [list [expr {$y - [$die yMin]}] south $x] [list [expr {[$die yMax] - $y}] north $x]]] 0]
    set position [lindex $edge 2]
    set edge [lindex $edge 1]
  }
  lappend rows [list $edge $position [$bterm getName] $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set out [open $out_file w]
puts $out "edge,order,pin,layer,x_um,y_um"
foreach edge {west north east south} {
  set order 0
  foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position name layer x y
    puts $out [format "%s,%d,%s,%s,%.3f,%.3f" $edge $order $name $layer $x $y]
    incr order
  }
}
close $out
puts "pin_order: [llength $rows] pins in $out_file"
