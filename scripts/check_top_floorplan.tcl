source [file join [file dirname [info script]] .. flow lib common.tcl]

set database $build_dir/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
}
read_db $database
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set failures {}
set widest 12.0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# partitions by row and column
set die [$block getDieArea]
set boxes {}
foreach name {u_vpipe0 u_vpipe1 u_vpipe2 u_vpipe3 u_dir} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend failures "$name is missing"
    continue
  }
  dict set boxes $name [$inst getBBox]
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL check_top_floorplan: $failure"
  }
  exit 1
}

# orientation: every pipeline's pins face the middle channel
foreach {name expected} {u_vpipe0 R0 u_vpipe1 R0 u_vpipe2 MX u_vpipe3 MX u_dir R0} {
  set orient [[$block findInst $name] getOrient]
  if {$orient ne $expected} {
    lappend failures "$name is $orient, planned $expected"
  }
}

# gaps between neighbours and from each partition to the die edge
proc gap {lower upper axis} {
  if {$axis eq "x"} {
    return [um [expr {[$upper xMin] - [$lower xMax]}]]
  }
  return [um [expr {[$upper yMin] - [$lower yMax]}]]
}
set rows {}
lappend rows [list "west edge to u_vpipe0, u_vpipe2" [um [expr {min([[dict get $boxes u_vpipe0] xMin], [[dict get $boxes u_vpipe2] xMin]) - [$die xMin]}]]]
lappend rows [list "u_vpipe0 to u_dir" [gap [dict get $boxes u_vpipe0] [dict get $boxes u_dir] x]]
lappend rows [list "u_vpipe2 to u_dir" [gap [dict get $boxes u_vpipe2] [dict get $boxes u_dir] x]]
lappend rows [list "u_dir to u_vpipe1" [gap [dict get $boxes u_dir] [dict get $boxes u_vpipe1] x]]
lappend rows [list "u_dir to u_vpipe3" [gap [dict get $boxes u_dir] [dict get $boxes u_vpipe3] x]]
lappend rows [list "u_vpipe1, u_vpipe3 to east edge" [um [expr {[$die xMax] - max([[dict get $boxes u_vpipe1] xMax], [[dict get $boxes u_vpipe3] xMax])}]]]
lappend rows [list "south edge to u_vpipe2, u_vpipe3" [um [expr {min([[dict get $boxes u_vpipe2] yMin], [[dict get $boxes u_vpipe3] yMin]) - [$die yMin]}]]]
lappend rows [list "middle channel, west" [gap [dict get $boxes u_vpipe2] [dict get $boxes u_vpipe0] y]]
lappend rows [list "middle channel, east" [gap [dict get $boxes u_vpipe3] [dict get $boxes u_vpipe1] y]]
lappend rows [list "u_vpipe0, u_vpipe1 to north edge" [um [expr {[$die yMax] - max([[dict get $boxes u_vpipe0] yMax], [[dict get $boxes u_vpipe1] yMax])}]]]
foreach row $rows {
  lassign $row label width
  puts [format "check: %-34s %6.3f um" $label $width]
  if {$width > $widest || $width <= 0} {
    lappend failures [format "%s is %.3f um, at most %.0f" $label $width $widest]
  }
}

# the directory column ends short of both edges for the fill, update and bus logic
set north_room [um [expr {[$die yMax] - [[dict get $boxes u_dir] yMax]}]]
set south_room [um [expr {[[dict get $boxes u_dir] yMin] - [$die yMin]}]]
puts [format "check: directory column ends %.3f um from the north edge and %.3f um from the south edge" $north_room $south_room]
if {abs($north_room - $south_room) > 0.1} {
  lappend failures "the directory column is off centre"
}
if {min($north_room, $south_room) < 9.0} {
  lappend failures [format "the directory column ends %.3f um from the die edge, planned about 11" [expr {min($north_room, $south_room)}]]
}

# aspect ratio of the die
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "check: die %.3f x %.3f um, %.2f to 1" [um [$die dx]] [um [$die dy]] $aspect]
if {$aspect < 1.5 || $aspect > 1.7} {
  lappend failures [format "die aspect %.2f, planned about 1.6" $aspect]
}

# each pipeline's signal pins lie on its edge next to the middle channel
set middle_y [expr {([[dict get $boxes u_vpipe2] yMax] + [[dict get $boxes u_vpipe0] yMin]) / 2}]
foreach name {u_vpipe0 u_vpipe1 u_vpipe2 u_vpipe3} {
  set box [dict get $boxes $name]
  set inner [expr {abs([$box yMin] - $middle_y) < abs([$box yMax] - $middle_y) ? [$box yMin] : [$box yMax]}]
  set away 0
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {$found && abs($y - $inner) > 1.0 * $dbu} {
      incr away
    }
  }
  if {$away} {
    lappend failures "$name has $away signal pins away from the middle channel"
  }
}

foreach failure $failures {
  puts "FAIL check_top_floorplan: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS check_top_floorplan: channels, orientations and pin faces on [file tail $database]"
