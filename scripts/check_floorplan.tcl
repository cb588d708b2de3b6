source [file join [file dirname [info script]] .. flow lib common.tcl]

set database $build_dir/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
}
set failures {}
set checked 0
proc fail {item detail} {
  lappend ::failures "$item: $detail"
}

# boxes as {x1 y1 x2 y2} in database units
proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# constraints and supplies
read_libraries
read_db $database
if {[catch {read_constraints} message]} {
  fail sdc $message
}
set_parasitics
incr checked

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -no_input_delay -no_output_delay
set unconstrained {}
foreach line [split [sta::redirect_string_end] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} continue
  # a pin held at a constant is no endpoint
  set pin [concat [get_pins -quiet $name] [get_ports -quiet $name]]
  if {[llength $pin] == 1 && [sta::pin_sim_logic_value [lindex $pin 0]] in {0 1}} continue
  lappend unconstrained $name
}
if {[llength $unconstrained]} {
  fail constrained "[llength $unconstrained] unconstrained: [lrange $unconstrained 0 5]"
}

# an output with a hold budget alone still has no setup check, unlike one tied to a constant
foreach port [get_ports *] {
  if {[get_property $port direction] ne "output" || [get_property $port slack_max] ne "INF"} continue
  set tied 0
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  while {$net ne "NULL" && !$tied} {
    set driver [$net getFirstOutput]
    set net NULL
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      set tied 1
    } elseif {[string match BUF* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  if {!$tied} {
    fail constrained "[get_full_name $port] has no setup check"
  }
}
incr checked

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    if {$iterm ne "NULL" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply)} {
      fail supply "[$inst getName] $supply is not on the $supply net"
    }
  }
}
# before legalization cells sit off the rails, so only the grid itself is checked then
set legal [expr {![catch {check_placement}]}]
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply {*}[expr {$legal ? {} : {-floorplanning}}]} message]} {
    fail supply "$supply grid: $message"
  }
}
incr checked

# utilization: cells, taps and srams over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set share [expr {$used / $core_area}]
if {![info exists utilization]} {
  puts [format "check: %.1f%% of the core is used, which this level has no target for" [expr {100 * $share}]]
} elseif {$share < $utilization - 0.01 || $share > $max_utilization} {
  fail utilization [format "%.1f%%, planned %.0f%% at the start and at most %.0f%% after repair" \
    [expr {100 * $share}] [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}
incr checked

# srams: legal, on grid, pins facing open core
lassign $sram_grid x_step
set core_box [box $core]
set m4_tracks [lsort -integer [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]]
foreach inst $macros {
  set name [$inst getName]
  set outline [box [$inst getBBox]]
  lassign $outline x1 y1 x2 y2
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail macros "$name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail macros "$name is turned [$inst getOrient], so its m4 pins leave the m4 tracks"
  }
  if {[overlap $outline $core_box] < double($x2 - $x1) * ($y2 - $y1)} {
    fail macros "$name lies outside the core"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $outline [box [$other getBBox]]] > 0} {
      fail macros "$name overlaps [$other getName]"
    }
  }
  if {[[$inst getMaster] getName] ni $macro_masters} continue

  set x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
  if {abs($x - [grid_down $x $x_step]) > 1e-6} {
    fail macros "$name at x $x is off the site and m5 grid"
  }
  set pin [[$inst findITerm clk] getBBox]
  if {[lsearch -exact -integer -sorted $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]] < 0} {
    fail macros "$name has its pins off the m4 tracks"
  }
  # the pins sit on the master's left edge, and 8 um in front of them must be open core
  set reach [expr {8 * $dbu}]
  if {[$inst getOrient] in {MY R180}} {
    set front [list $x2 $y1 [expr {$x2 + $reach}] $y2]
  } else {
    set front [list [expr {$x1 - $reach}] $y1 $x1 $y2]
  }
  if {[overlap $front $core_box] < double($reach) * ($y2 - $y1)} {
    fail macros "$name faces the block edge"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    if {[overlap $front [box [$other getBBox]]] > 0} {
      fail macros "$name faces [$other getName]"
    }
  }
}
incr checked

# keep-outs: no cell in a halo, and the eco room where the plan has it
set halo [expr {int($macro_halo * $dbu)}]
set zones {}
foreach macro $macros {
  lassign [box [$macro getBBox]] x1 y1 x2 y2
  dict set zones [$macro getName] [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
}
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set outline [box [$inst getBBox]]
  dict for {macro zone} $zones {
    if {[overlap $zone $outline] > 0} {
      fail keepouts "[$inst getName] sits in the halo of $macro"
    }
  }
}
if {!$legal} {
  puts "check: cells are held to the sram halos once they are legalized"
}
if {[info exists eco_room]} {
  lassign $eco_room pattern area density
  set room {}
  foreach blockage [$block getBlockages] {
    if {abs([$blockage getMaxDensity] - $density) < 1} {
      lappend room $blockage
    }
  }
  if {[llength $room] != 1} {
    fail keepouts "[llength $room] blockages at $density%, planned one"
  } else {
    set zone [box [[lindex $room 0] getBBox]]
    lassign $zone x1 y1 x2 y2
    set zone_area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    if {$zone_area < 0.8 * $area * $dbu * $dbu || $zone_area > 1.2 * $area * $dbu * $dbu} {
      fail keepouts [format "eco room is %.1f um2, planned %s" [expr {$zone_area / $dbu / $dbu}] $area]
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set filled 0.0
    foreach inst [$block getInsts] {
      set outline [box [$inst getBBox]]
      if {[string match $pattern [$inst getName]]} {
        set sum_x [expr {$sum_x + ([lindex $outline 0] + [lindex $outline 2]) / 2.0}]
        set sum_y [expr {$sum_y + ([lindex $outline 1] + [lindex $outline 3]) / 2.0}]
        incr count
      }
      if {![[$inst getMaster] isBlock]} {
        set filled [expr {$filled + [overlap $zone $outline]}]
      }
    }
    if {$count == 0} {
      fail keepouts "no instance matches $pattern"
    } else {
      set distance [expr {hypot($sum_x / $count - ($x1 + $x2) / 2.0, $sum_y / $count - ($y1 + $y2) / 2.0) / $dbu}]
      if {$distance > 15} {
        fail keepouts [format "eco room is %.1f um from the cells of %s" $distance $pattern]
      }
    }
    if {100 * $filled / $zone_area > $density + 10} {
      fail keepouts [format "eco room is %.0f%% filled" [expr {100 * $filled / $zone_area}]]
    }
  }
}
incr checked

# pin sides and layers
set die [$block getDieArea]
set widths {}
foreach port [$block getBTerms] {
  if {[regexp {^(\w+)\[(\d+)\]$} [$port getName] -> bus index]} {
    dict incr widths $bus
  }
}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {patterns expected} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $expected
        break
      }
    }
    if {$side ne ""} break
  }
  if {$side eq "pipeline"} {
    regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> bus index
    if {$index eq ""} { set index 0 }
    set slice [expr {[dict exists $widths $bus] ? [dict get $widths $bus] / 4 : 1}]
    set side [lindex $pipeline_sides [expr {$index / $slice}]]
  }
  set pins [$port getBPins]
  if {![llength $pins]} {
    fail pins "$name is not placed"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [[$box getTechLayer] getName]
    switch $side {
      bottom { set found [expr {[$box yMin] == [$die yMin]}] }
      top { set found [expr {[$box yMax] == [$die yMax]}] }
      left { set found [expr {[$box xMin] == [$die xMin]}] }
      right { set found [expr {[$box xMax] == [$die xMax]}] }
    }
    set wanted [lindex $pin_layers [expr {$side in {bottom top}}]]
    if {!$found} {
      fail pins "$name is not on the $side edge"
    } elseif {$layer ne $wanted} {
      fail pins "$name is on $layer, planned $wanted"
    }
  }
}
incr checked

# routing layers against the specification's
set limits [exec cat $root/signoff/$block_name.limits.toml]
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set top_number [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
if {[lindex $routing_layers 1] ne $top_layer} {
  fail layers "the flow routes up to [lindex $routing_layers 1], the specification's limit is $top_layer"
}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set limit [expr {[$port getSigType] in {POWER GROUND} ? [[[[ord::get_db] getTech] findLayer $top_supply_layer] getRoutingLevel] : $top_number}]
      if {$level > $limit} {
        fail layers "[$port getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_supply_layer] getRoutingLevel]} {
        fail layers "[$net getName] has straps on [$layer getName]"
        break
      }
    }
  }
}
incr checked

source [file join [file dirname [info script]] check_chains.tcl]

foreach failure $failures {
  puts "FAIL check_floorplan $block_name: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS check_floorplan $block_name: $checked groups of checks on [file tail $database]"
