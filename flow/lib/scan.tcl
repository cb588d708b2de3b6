# scan_replace fails on this kit, so each DFFHQN is rebuilt as the SDFH of the same drive and vt.
# Both store the inverse of D and drive it on QN, so the function is unchanged.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $term] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    incr count
  }
  puts "scan: $count flops swapped to SDFH"
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops are ordered along a serpentine of horizontal bands over the placed core and cut into
# equal chains. SDFH has only QN, so every chain inverts.
proc stitch_scan_chains {chains band sync_pattern report} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set band_dbu [expr {int($band * $dbu)}]

  set keyed {}
  foreach inst [scan_flops] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band_dbu}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }

  set total [llength $ordered]
  set out [open $report w]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains - 1}]
    set members [lrange $ordered $start $end]
    set start [expr {$end + 1}]

    set previous [link_flops $members [port_net "scan_in\[$chain\]"] $sync_pattern $out $chain]
    connect_scan_out "scan_out\[$chain\]" $previous
  }
  close $out
  puts "scan: $total flops in $chains chains"
}

# the port's old net was tied low in the rtl
proc connect_scan_out {name net} {
  set port [[ord::get_db_block] findBTerm $name]
  set old [$port getNet]
  $port disconnect
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} { incr loads }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

# the clock port that reaches a flop, through buffers and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$cell findITerm $input] getNet]
  }
  return ""
}

# At the top each core chain runs through its share of the top's core flops and then through
# that chain of every partition, with a lockup latch in front of each partition. The last chain
# holds the fabric flops alone.
proc stitch_top_chains {chains band sync_pattern partition_order report} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [[$db getTech] getDbUnitsPerMicron]
  set band_dbu [expr {int($band * $dbu)}]
  set core_chains [expr {$chains - 1}]

  set keyed {core {} fab {}}
  foreach inst [scan_flops] {
    set domain [expr {[clock_root $inst] eq "clk_fab" ? "fab" : "core"}]
    lassign [$inst getLocation] x y
    set row [expr {$y / $band_dbu}]
    dict lappend keyed $domain [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
  }
  foreach domain {core fab} {
    set ordered($domain) {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 [dict get $keyed $domain]]]] {
      lappend ordered($domain) [lindex $item 3]
    }
  }

  set out [open $report w]
  set total [llength $ordered(core)]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain < $core_chains} {
      set end [expr {($chain + 1) * $total / $core_chains - 1}]
      set members [lrange $ordered(core) $start $end]
      set start [expr {$end + 1}]
    } else {
      set members $ordered(fab)
    }
    set previous [link_flops $members [port_net "scan_in\[$chain\]"] $sync_pattern $out $chain]

    if {$chain < $core_chains} {
      foreach name $partition_order {
        set partition [$block findInst $name]
        set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] "${name}_lockup$chain"]
        [$latch findITerm D] connect $previous
        [$latch findITerm CLK] connect [port_net clk_core]
        set into [odb::dbNet_create $block "${name}_scan_in$chain"]
        [$latch findITerm Q] connect $into
        set pin [$partition findITerm "scan_in\[$chain\]"]
        $pin disconnect
        $pin connect $into
        lassign [$pin getAvgXY] found x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        set pin [$partition findITerm "scan_out\[$chain\]"]
        set previous [$pin getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "${name}_scan_out$chain"]
          $pin connect $previous
        }
        puts $out "$chain $name"
      }
    }
    connect_scan_out "scan_out\[$chain\]" $previous
  }
  close $out
  puts "scan: $total core and [llength $ordered(fab)] fabric flops in $chains chains through [llength $partition_order] partitions"
}

# a chain segment from a net through the flops in order; returns the last output
proc link_flops {members previous sync_pattern out chain} {
  # a chain must not end on a synchronizer's first stage
  set last [expr {[llength $members] - 1}]
  set keep $last
  while {$keep > 0 && [string match $sync_pattern [[lindex $members $keep] getName]]} {
    incr keep -1
  }
  if {$keep != $last} {
    set members [concat [lreplace $members $keep $keep] [list [lindex $members $keep]]]
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
    puts $out "$chain [$inst getName]"
  }
  return $previous
}

# the cell behind a scan_out port's buffers, and the first buffer's input or else the port
proc scan_out_feed {name} {
  set port [[ord::get_db_block] findBTerm $name]
  set load $port
  set net [$port getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [list $inst $load]
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  error "scan: no driver found for $name"
}

# pins that a net reaches through buffers, which timing-driven placement may have added
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# the flops of a chain segment in order, from the net that feeds the first one's scan input
proc chain_flops {head} {
  set flops {}
  set net $head
  while {1} {
    set next {}
    foreach iterm [loads_through_buffers $net] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {![llength $next]} break
    if {[llength $next] > 1 || [lsearch -exact $flops [lindex $next 0]] >= 0} {
      error "scan: [$net getName] feeds [llength $next] scan inputs"
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  return $flops
}

# Flops regrouped by clock leaf net. The groups follow one another as each first appears along the
# chain's old order, a serpentine of placement bands, so that the chain keeps to its own part of the
# block; inside a group each flop is the nearest to the one before. Every hop but one a group then
# joins two flops on one leaf.
proc order_by_leaf {members x y} {
  set groups {}
  foreach inst $members {
    lassign [$inst getLocation] flop_x flop_y
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $flop_x $flop_y]
  }
  set ordered {}
  dict for {leaf entries} $groups {
    while {[llength $entries]} {
      set best inf
      set index 0
      foreach entry $entries {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$distance < $best} {
          set best $distance
          set pick $index
        }
        incr index
      }
      lassign [lindex $entries $pick] inst x y
      lappend ordered $inst
      set entries [lreplace $entries $pick $pick]
    }
  }
  return $ordered
}

# buffers whose output drives nothing, from the given nets back towards their sources
proc remove_dead_buffers {names} {
  set block [ord::get_db_block]
  set removed 0
  while {[llength $names]} {
    set names [lassign $names name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} continue
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend names [$input getName]
    }
  }
  return $removed
}

# Once the tree is built, a chain segment is stitched again in leaf order: from the net that fed its
# first flop, reached from the start net, to the pin that its last flop fed, which is the input of
# the buffer at the scan_out port. Returns the segment's flops and the hops that stay on one leaf.
proc relink_by_leaf {start port sync_pattern out chain} {
  set block [ord::get_db_block]
  set members [chain_flops $start]
  if {![llength $members]} {
    error "scan: no flop on chain $chain from [$start getName]"
  }
  set head [[[lindex $members 0] findITerm SI] getNet]
  set driver [$head getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
  } else {
    lassign [[$block findBTerm [[lindex [$head getBTerms] 0] getName]] getFirstPinLocation] found x y
  }
  set ordered [order_by_leaf $members $x $y]

  set tail [[$block findBTerm $port] getNet]
  set feed [$tail getFirstOutput]
  if {$feed ne "NULL" && [regexp {^(BUF|HB)} [[[$feed getInst] getMaster] getName]]} {
    set tail [[$feed getInst] findITerm A]
  } else {
    set tail [$block findBTerm $port]
  }
  set freed [list [[$tail getNet] getName]]
  $tail disconnect
  foreach inst $ordered {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend freed [[$si getNet] getName]
      $si disconnect
    }
  }
  set last [link_flops $ordered $head $sync_pattern $out $chain]
  $tail connect $last
  remove_dead_buffers $freed

  set same 0
  foreach a [lrange $ordered 0 end-1] b [lrange $ordered 1 end] {
    if {[[$a findITerm CLK] getNet] eq [[$b findITerm CLK] getNet]} {
      incr same
    }
  }
  puts [format "scan: chain %d, %d flops, %d of %d hops on one clock leaf" $chain [llength $ordered] $same [expr {[llength $ordered] - 1}]]
  return [list [llength $ordered] $same]
}
