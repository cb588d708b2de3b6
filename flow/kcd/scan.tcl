proc lockup_on {net chain} {
  set found {}
  foreach iterm [loads_through_buffers $net] {
    if {[string match DLL* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "scan: chain $chain reaches [llength $found] lockup latches from [$net getName]"
  }
  return [lindex $found 0]
}

# The RTL already runs each core chain from scan_in through the partitions and their lockup
# latches to u_core_lockup and scan_out. The top's own core flops go between that last latch and
# the port, and the fabric flops make up the last chain alone.
proc stitch_top_chains {chains band sync_pattern partition_order report} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set band_dbu [expr {int($band * $dbu)}]
  set core_chains [expr {$chains - 1}]

  # own flops by clock, along the serpentine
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
    if {$chain == $core_chains} {
      set members $ordered(fab)
      set previous [port_net "scan_in\[$chain\]"]
    } else {
      set end [expr {($chain + 1) * $total / $core_chains - 1}]
      set members [lrange $ordered(core) $start $end]
      set start [expr {$end + 1}]

      # partition links as the rtl wired them
      set net [port_net "scan_in\[$chain\]"]
      lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found from_x from_y
      foreach name $partition_order {
        set latch [lockup_on $net $chain]
        set partition [$block findInst $name]
        set into [$partition findITerm "scan_in\[$chain\]"]
        if {[lsearch -exact [loads_through_buffers [[$latch findITerm Q] getNet]] $into] < 0} {
          error "scan: chain $chain does not enter $name from [$latch getName]"
        }
        lassign [$into getAvgXY] found x y
        if {$name eq [lindex $partition_order 0]} {
          # At the port the input's hold could not be repaired, as the latch's setup slack to its
          # opening edge is only some 20 ps. At the pin the wire follows the 500 ps input delay
          # and the partition's setup fails, so the first latch sits a quarter of the way along.
          set x [expr {$from_x + ($x - $from_x) / 4}]
          set y [expr {$from_y + ($y - $from_y) / 4}]
        }
        $latch setLocation $x $y
        set net [[$partition findITerm "scan_out\[$chain\]"] getNet]
        puts $out "$chain $name"
      }
      set latch [lockup_on $net $chain]
      set previous [[$latch findITerm Q] getNet]

      # the latch sits at the last partition's pin, where the segment starts
      lassign [[$partition findITerm "scan_out\[$chain\]"] getAvgXY] found x y
      $latch setLocation $x $y
      lassign [[lindex $members 0] getLocation] first_x first_y
      lassign [[lindex $members end] getLocation] last_x last_y
      if {abs($last_x - $x) + abs($last_y - $y) < abs($first_x - $x) + abs($first_y - $y)} {
        set members [lreverse $members]
      }
    }

    # own flops in front of the port buffer
    lassign [scan_out_feed "scan_out\[$chain\]"] source load
    if {$chain < $core_chains && [$source getId] != [$latch getId]} {
      error "scan: scan_out\[$chain\] is fed by [$source getName], not [$latch getName]"
    }
    set feed [$load getNet]
    $load disconnect
    set previous [link_flops $members $previous $sync_pattern $out $chain]
    $load connect $previous

    # the fabric chain's port was tied low in the rtl
    if {$chain == $core_chains && [string match TIE* [[$source getMaster] getName]]
        && [llength [$feed getITerms]] == 1 && [llength [$feed getBTerms]] == 0} {
      odb::dbInst_destroy $source
      odb::dbNet_destroy $feed
    }
  }
  close $out
  puts "scan: $total core and [llength $ordered(fab)] fabric flops in $chains chains through [llength $partition_order] partitions"
}
