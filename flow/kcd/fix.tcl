# The top's ECO stage on the routed database: the last setup, hold and slew misses mended in place,
# with only the touched nets routed again. One step a session, run in rounds by fix.sh (FIX_STEP):
#   extract  a round's netlist, and its parasitics with the kit's via resistances, as sign-off extracts
#   check    its misses and near misses with one revision's pipeline views (FIX_VIEWS base or eco)
#   repair   the listed items of every check, flat ones too: sizing, delay cells and buffers,
#            legalized with the unchanged cells held; the touched nets' wires destroyed, routed
#            globally and in detail
source [file join [file dirname [file dirname [info script]]] lib common.tcl]
source $flow_dir/$block_name/clock.tcl
source $flow_dir/lib/cuts.tcl
source $flow_dir/lib/edit_route.tcl
set step $::env(FIX_STEP)
set db_in $::env(FIX_IN)
set spef $::env(FIX_SPEF)

# near misses as fix.sh sets them, and slew over 0.30 ns where the limit is 0.32 (sized to 0.30 so
# that a small gap in the extraction stays under the limit)
set fix_setup_margin $::env(FIX_SETUP_MARGIN)
set fix_hold_margin $::env(FIX_HOLD_MARGIN)
set fix_slew_limit 320.0
set fix_slew_target 300.0
# the buffer put on a long wire's middle, from this length of wire on
set fix_wire_buffer BUFx8_ASAP7_75t_L
set fix_wire_length 150
# the delay cell put before a hold endpoint, and the most that one round may add
set fix_hold_cell HB1xp67_ASAP7_75t_R
set fix_hold_limit 40

proc load_timing {} {
  global db_in spef
  read_libraries
  read_db $db_in
  set_parasitics
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_constraints
}

proc violators {check} {
  sta::redirect_string_begin
  report_check_types -$check -violators -digits 1
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
      dict set found $pin $value
    }
  }
  return $found
}

# endpoints within a margin of their budget, the worst slack of each
proc endpoints {delay margin} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin -sort_by_slack] {
    set endpoint [get_property $path_end endpoint]
    set pin [get_full_name $endpoint]
    set slack [get_property $path_end slack]
    # a latch that borrows time reads slack 0 and meets its check
    if {$slack >= 0 && [get_cells -quiet -of_objects $endpoint] ne ""
        && [string match D?L* [get_property [get_cells -of_objects $endpoint] ref_name]]} continue
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  return $found
}

if {$step eq "extract"} {
  # a session of its own, as the route stage's, since extraction drops the router's patches
  read_db $db_in
  write_verilog -remove_cells {FILLER* TAPCELL*} $::env(FIX_NETLIST)
  extract_wires $spef
} elseif {$step eq "check"} {
  # kcd_eco is this layout with the eco pipeline's views in the pipelines' places
  if {$::env(FIX_VIEWS) eq "eco"} {
    rename partition_view base_partition_view
    proc partition_view {partition suffix} {
      if {$partition eq "kcd_vpipe"} {
        return [file dirname $::build_dir]/kcd_vpipe_eco/kcd_vpipe$suffix
      }
      return [base_partition_view $partition $suffix]
    }
  } elseif {$::env(FIX_VIEWS) ne "base"} {
    error "fix: FIX_VIEWS is base or eco, not $::env(FIX_VIEWS)"
  }
  load_timing
  set lines {}
  set counts {}
  foreach {kind delay margin} [list setup max $fix_setup_margin hold min $fix_hold_margin] {
    set worst ""
    dict for {pin slack} [endpoints $delay $margin] {
      set state [expr {$slack < 0 ? "miss" : "near"}]
      lappend lines [format "%s %s %s %.2f" $state $kind $pin $slack]
      dict incr counts "$state $kind"
    }
  }
  dict for {pin value} [violators max_capacitance] {
    lappend lines [format "miss capacitance %s %.2f" $pin $value]
    dict incr counts "miss capacitance"
  }
  dict for {pin value} [violators max_slew] {
    lappend lines [format "miss slew %s %.1f" $pin $value]
    dict incr counts "miss slew"
  }
  set_max_transition $fix_slew_target [current_design]
  dict for {pin value} [violators max_slew] {
    if {$value <= $fix_slew_limit} {
      lappend lines [format "near slew %s %.1f" $pin $value]
      dict incr counts "near slew"
    }
  }
  set out [open $::env(FIX_REPORT) w]
  puts $out [join $lines \n]
  close $out
  puts [format "fix: %s views: worst setup %.2f ps, hold %.2f ps; %s" $::env(FIX_VIEWS) \
    [worst_slack -max] [worst_slack -min] [expr {[dict size $counts] ? $counts : "no miss or near miss"}]]
} elseif {$step eq "repair"} {
  load_timing
  set_repair_cells
  source $flow_dir/lib/slew.tcl
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # The listed items of every check. A flat setup item names the top's cells on its path, and a
  # flat hold item the top's pin nearest its endpoint, or "-" where the path lies inside a partition.
  set items {setup {} hold {} slew {} flat_setup {}}
  foreach report [split $::env(FIX_REPORTS)] {
    set in [open $report]
    foreach line [split [read $in] \n] {
      if {$line eq ""} continue
      if {[llength $line] == 4} {
        lassign $line state kind pin value
        if {$kind eq "capacitance"} {
          set kind slew
        }
        if {$kind ni {setup hold slew}} {
          error "fix: unknown item in $report: $line"
        }
        dict set items $kind $pin 1
      } elseif {[llength $line] >= 5 && [lindex $line 1] in {flat_setup flat_hold}} {
        lassign $line state kind endpoint value
        set top [lrange $line 4 end]
        if {$top eq "-"} {
          puts "fix: $kind at $endpoint ($value ps) lies inside a partition, out of the top's reach"
        } elseif {$kind eq "flat_hold"} {
          dict set items hold [lindex $top 0] 1
        } else {
          foreach cell $top {
            dict set items flat_setup $cell 1
          }
        }
      } else {
        error "fix: unknown item in $report: $line"
      }
    }
    close $in
  }

  # cells and the connections of every signal net, to find what the repair touched
  proc net_connections {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net isSpecial]} continue
      dict set found [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return $found
  }
  proc cell_states {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set found [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    return $found
  }
  set before [cell_states]
  set connections [net_connections]

  # A threshold-voltage swap keeps every pin shape, so its nets keep their wires.
  proc same_pins {first second} {
    set shapes {}
    foreach name [list $first $second] {
      set master [[ord::get_db] findMaster $name]
      set pins [list [$master getWidth] [$master getHeight]]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            lappend pins [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      lappend shapes [lsort $pins]
    }
    return [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
  }

  set_global_routing_layer_adjustment M2-M5 $route_adjustment
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental

  # Setup: the drivers along each path within the margin are sized or given a faster threshold
  # voltage in place. No buffer, clone, pin swap or buffer removal, so that placement and
  # connections change only where a cell grows.
  set setup_count [dict size [dict get $items setup]]
  if {$setup_count} {
    repair_timing -setup -setup_margin $fix_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffering \
      -skip_buffer_removal -max_utilization 100
  }

  # Setup seen only flat: the top's cells on the path take the fastest threshold voltage, which
  # keeps their pins and wires, since the views' timing gives the resizer nothing to mend there.
  dict for {name value} [dict get $items flat_setup] {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
      error "fix: flat setup item $name is not a cell of the top"
    }
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set fast [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]
    if {$fast eq $master || [get_lib_cells -quiet */$fast] eq ""} continue
    if {![replace_cell $cell $fast]} {
      error "fix: $name could not take $fast"
    }
    puts "fix: $name from $master to $fast for flat setup"
  }

  # Points of a routed wire and the segments between them. The router writes each segment as a path
  # of its own, joined to others at shared points, vias, or points inside another segment, so every
  # segment is split at each point that lies on it.
  proc wire_graph {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set segments {}
    set points {}
    set previous ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set previous ""
      } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [expr {$opcode == $::odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        dict set points $point 1
        if {$previous ne "" && $previous ne $point} {
          lappend segments [list $previous $point]
        }
        set previous $point
      }
    }
    set graph {}
    foreach point [dict keys $points] {
      dict set graph $point {}
    }
    foreach segment $segments {
      lassign $segment a b
      lassign $a ax ay
      lassign $b bx by
      set on {}
      foreach point [dict keys $points] {
        lassign $point x y
        if {$x >= min($ax, $bx) && $x <= max($ax, $bx) && $y >= min($ay, $by) && $y <= max($ay, $by)} {
          lappend on [list [expr {abs($x - $ax) + abs($y - $ay)}] $point]
        }
      }
      set on [lsort -integer -index 0 $on]
      foreach first [lrange $on 0 end-1] second [lrange $on 1 end] {
        set length [expr {[lindex $second 0] - [lindex $first 0]}]
        dict lappend graph [lindex $first 1] [list [lindex $second 1] $length]
        dict lappend graph [lindex $second 1] [list [lindex $first 1] $length]
      }
    }
    return $graph
  }

  # shortest way along the wire between the points nearest two pins, each step {x y distance}
  proc wire_path {graph from to} {
    set ends {}
    foreach target [list [lrange $from 1 2] [lrange $to 1 2]] {
      set best ""
      foreach point [dict keys $graph] {
        set gap [expr {abs([lindex $point 0] - [lindex $target 0]) + abs([lindex $point 1] - [lindex $target 1])}]
        if {$best eq "" || $gap < $best_gap} {
          set best $point
          set best_gap $gap
        }
      }
      lappend ends $best
    }
    lassign $ends start end

    # a pin can join several pieces of its wire, so every point within half a micron of the
    # driver's nearest one starts the search
    set distance {}
    set open {}
    lassign [lrange $from 1 2] from_x from_y
    set reach [expr {abs([lindex $start 0] - $from_x) + abs([lindex $start 1] - $from_y) + 500}]
    foreach point [dict keys $graph] {
      if {abs([lindex $point 0] - $from_x) + abs([lindex $point 1] - $from_y) <= $reach} {
        dict set distance $point 0
        lappend open $point
      }
    }
    set previous {}
    while {[llength $open]} {
      set open [lsort -command [list apply {{distance a b} {
        expr {[dict get $distance $a] - [dict get $distance $b]}}} $distance] $open]
      set point [lindex $open 0]
      set open [lrange $open 1 end]
      if {$point eq $end} break
      foreach edge [dict get $graph $point] {
        lassign $edge next length
        set through [expr {[dict get $distance $point] + $length}]
        if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
          dict set distance $next $through
          dict set previous $next $point
          lappend open $next
        }
      }
    }
    if {![dict exists $distance $end]} {
      return {}
    }
    set path {}
    for {set point $end} {1} {set point [dict get $previous $point]} {
      set path [linsert $path 0 [list {*}$point [dict get $distance $point]]]
      if {![dict exists $previous $point]} break
    }
    return $path
  }

  # the point of a path nearest its middle that lies outside every partition
  proc wire_middle {path length} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend boxes [$inst getBBox]
      }
    }
    set step [[ord::get_db_tech] getDbUnitsPerMicron]
    set best ""
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      lassign $a x1 y1 d1
      lassign $b x2 y2 d2
      set count [expr {max(1, ($d2 - $d1) / $step)}]
      for {set index 0} {$index <= $count} {incr index} {
        set x [expr {$x1 + ($x2 - $x1) * $index / $count}]
        set y [expr {$y1 + ($y2 - $y1) * $index / $count}]
        set inside 0
        foreach box $boxes {
          if {$x >= [$box xMin] - $step && $x <= [$box xMax] + $step && $y >= [$box yMin] - $step && $y <= [$box yMax] + $step} {
            set inside 1
            break
          }
        }
        if {$inside} continue
        set off [expr {abs($d1 + ($d2 - $d1) * $index / $count - $length / 2.0)}]
        if {$best eq "" || $off < $best_off} {
          set best [list $x $y]
          set best_off $off
        }
      }
    }
    return $best
  }
  # A partition between a driver and a load on either side of it, with the point in the channel
  # 3 um beyond its nearer end, the axis it is crossed along and its extent on that axis
  proc crossed_partition {driver_x driver_y load_x load_y} {
    set gap [expr {3 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set x_low [$box xMin]
      set x_high [$box xMax]
      set y_low [$box yMin]
      set y_high [$box yMax]
      if {min($driver_x, $load_x) < $x_low && max($driver_x, $load_x) > $x_high
          && min($driver_y, $load_y) > $y_low && max($driver_y, $load_y) < $y_high} {
        set y [expr {($driver_y + $load_y) / 2.0 < ($y_low + $y_high) / 2.0 ? $y_low - $gap : $y_high + $gap}]
        return [list [expr {($x_low + $x_high) / 2}] $y x $x_low $x_high]
      }
      if {min($driver_y, $load_y) < $y_low && max($driver_y, $load_y) > $y_high
          && min($driver_x, $load_x) > $x_low && max($driver_x, $load_x) < $x_high} {
        set x [expr {($driver_x + $load_x) / 2.0 < ($x_low + $x_high) / 2.0 ? $x_low - $gap : $x_high + $gap}]
        return [list $x [expr {($y_low + $y_high) / 2}] y $y_low $y_high]
      }
    }
    return {}
  }
  set wire_buffered {}

  # Slew: each driver of a pin over the target sized up in place, a buffer only where no larger
  # size exists (the library's repair of the route stage). The repair looks its nets up by the
  # name that OpenSTA prints, with escaped brackets at the top, so they are taken from OpenSTA.
  set slew_count [dict size [dict get $items slew]]
  if {$slew_count} {
    set_max_transition $fix_slew_target [current_design]

    # Sizing cannot mend a slew that the wire itself makes. M6 over the directory is full in the
    # middle of the die, so a crossing net routed again alone rises on M7 to a free track far up or
    # down: one took 345 um of wire for 108 um between its pins and stayed at 380 ps behind a BUFx8,
    # and a buffer at the directory's edge left 494 ps on the crossing. A net whose pins lie on
    # either side of a partition therefore gets a buffer in the channel beyond the partition's
    # nearer end, so that each half runs straight and the crossing uses the free tracks at that end.
    # Any other long net gets one at the middle of its routed wire, or the nearest point of the
    # wire outside the partitions, for its far loads.
    set wire_index 0
    dict for {name value} [dict get $items slew] {
      set pin [get_pins -quiet $name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {[dict exists $wire_buffered [$net getName]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [$net getWire] eq "NULL"} continue
      set graph [wire_graph $net]
      set path [wire_path $graph [$driver getAvgXY] [[sta::sta_to_db_pin $pin] getAvgXY]]
      if {![llength $path]} {
        puts "fix: the wire of [$net getName] does not join its driver to [get_full_name $pin], which is left to sizing"
        continue
      }
      set length [lindex $path end 2]
      lassign [$driver getAvgXY] found driver_x driver_y
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
      set crossing [crossed_partition $driver_x $driver_y $load_x $load_y]
      if {[llength $crossing]} {
        lassign $crossing x y axis low high
      } else {
        if {$length < $fix_wire_length * $dbu} continue
        set point [wire_middle $path $length]
        if {$point eq ""} {
          puts "fix: no place outside the partitions on the wire of [$net getName]"
          continue
        }
        lassign $point x y
      }
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found load_x load_y
        if {[llength $crossing]} {
          set driver_side [expr {($axis eq "x" ? $driver_x : $driver_y) > $high}]
          set load_side [expr {($axis eq "x" ? $load_x : $load_y) > $high}]
          set far [expr {$driver_side ? ($axis eq "x" ? $load_x : $load_y) < $low : $load_side}]
        } else {
          set far [expr {abs($load_x - $x) + abs($load_y - $y) < abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
        }
        if {$far} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      if {![llength $loads]} continue
      while {[$block findInst fixwire_$wire_index] ne "NULL"} {
        incr wire_index
      }
      insert_buffer -buffer_cell $fix_wire_buffer -load_pins $loads -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name fixwire_$wire_index -net_name fixwire_net_$wire_index
      dict set wire_buffered [$net getName] 1
      puts [format "fix: %s at %.1f %.1f um on %s, %.0f um of wire, for %d loads" $fix_wire_buffer [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [$net getName] [expr {$length / double($dbu)}] [llength $loads]]
    }

    set body [info body repair_extracted_slew]
    set lookup {set net [$block findNet $name]}
    if {[string first $lookup $body] < 0} {
      error "fix: the slew repair no longer looks its nets up by name"
    }
    proc repair_extracted_slew {} [string map [list $lookup {set net [sta::sta_to_db_net [get_nets $name]]}] $body]
    repair_extracted_slew
  }

  # Hold: a delay cell before each listed endpoint, beside its pin, since repair_timing -hold can
  # leave a few endpoints in a round.
  set hold_pins [dict keys [dict get $items hold]]
  if {[llength $hold_pins] > $fix_hold_limit} {
    error "fix: [llength $hold_pins] hold endpoints listed, more than the $fix_hold_limit that one round may mend"
  }
  set index 0
  foreach name $hold_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "fix: hold endpoint $name is not a cell pin"
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    while {[$block findInst fixhold_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell $fix_hold_cell -load_pins $pin -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name fixhold_$index -net_name fixhold_net_$index
    puts "fix: $fix_hold_cell before $name"
  }

  # only new and resized cells move; the others are held while they are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # the nets of added, resized and moved cells, and of changed connections, are routed again
  set counts {added 0 resized 0 moved 0 removed 0}
  set lines {}
  set touched {}
  set after [cell_states]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      dict incr counts added
      lappend lines "added $name [lindex $state 1]"
    } else {
      lassign [dict get $before $name] location master
      if {$master ne [lindex $state 1]} {
        dict incr counts resized
        lappend lines "resized $name $master [lindex $state 1]"
      }
      if {$location ne [lindex $state 0]} {
        dict incr counts moved
        lappend lines "moved $name"
      }
      if {[dict get $before $name] eq $state} continue
      if {$location eq [lindex $state 0] && [same_pins $master [lindex $state 1]]} continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      dict incr counts removed
      lappend lines "removed $name [lindex $state 1]"
    }
  }
  dict for {name pins} [net_connections] {
    if {![dict exists $connections $name] || [dict get $connections $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set summary "cells added [dict get $counts added] resized [dict get $counts resized] moved [dict get $counts moved] removed [dict get $counts removed], nets routed again [dict size $touched]"
  set out [open $::env(FIX_CHANGES) w]
  puts $out [join $lines \n]
  puts $out $summary
  close $out
  puts "fix: $summary"

  # a round that touched no net keeps its wires and skips the routers
  if {[dict size $touched]} {
    global_route -end_incremental

    route_edited $::env(FIX_DRC) fix
    if {![design_is_routed]} {
      error "fix: unrouted nets are left"
    }
  }

  # ASAP7's technology LEF has no antenna rules, so no antenna repair follows
  write_db $::env(FIX_OUT)
} else {
  error "fix: FIX_STEP is extract, check or repair, not $step"
}
