source $flow_dir/$design/clock_groups.tcl
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# The groups were balanced on global-route parasitics, and single-register regions then came up
# to 85 ps off on extracted ones. Delay buffers are added here on the extracted wires.
balance_groups $clock_balance_passes $clock_balance_window $clock_delay_buffer extracted
tune_groups $clock_tune_window $clock_tune_fast_guard $clock_tune_passes extracted {}

# A lockup latch opens on the falling edge, which comes about 100 ps later through the top's tree
# at SS than the rising edge that times the flops, so the latches behind the scan input ports stood
# 111 ps over the port registers' mean at sign-off (55.5 allowed). They are clocked from an earlier
# point of their region's tree, so that their falling edge meets the flops' mean.
proc port_lockups {} {
  set latches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *_lockup*.u_latch [$inst getName]]} continue
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]]} {
        lappend latches $inst
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  return $latches
}

proc tap_port_lockups {} {
  set block [ord::get_db_block]
  set half [expr {[get_property [get_clocks clk_core] period] / 2.0}]
  set rises {}
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [string match *_lockup* [$inst getName]]} continue
    lappend rises [get_property $pin arrival_max_rise]
  }
  set mean [mean $rises]
  set groups {}
  foreach inst [port_lockups] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set index 0
  dict for {name latches} $groups {
    set pin [get_pins [[lindex $latches 0] getName]/CLK]
    set fall [expr {[get_property $pin arrival_max_fall] - $half}]
    puts [format "cts: port lockups on %s fall %.1f ps against the flops' mean rise %.1f ps at SS" $name $fall $mean]
    if {$fall < $mean + 20} continue
    # up the tree to the first buffer whose falling output, through one more buffer, meets the mean
    set net [$block findNet $name]
    set tap ""
    for {set depth 0} {$depth < 40} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
      set output [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      if {[get_property $output arrival_max_fall] - $half + 30 <= $mean + 10} {
        set tap $net
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$tap eq ""} {
      error "cts: no tap early enough for the lockups on $name"
    }
    set xs {}
    set ys {}
    foreach latch $latches {
      lassign [$latch getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_buffer] clklockup_$index]
    [$buffer findITerm A] connect $tap
    set out [odb::dbNet_create $block clklockup_${index}_net]
    $out setSigType CLOCK
    [$buffer findITerm Y] connect $out
    foreach latch $latches {
      [$latch findITerm CLK] disconnect
      [$latch findITerm CLK] connect $out
    }
    $buffer setLocation [expr {int([mean $xs])}] [expr {int([mean $ys])}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %d port lockups on %s now from %s through clklockup_%d, fall %.1f ps" [llength $latches] $name \
      [$tap getName] $index [expr {[get_property $pin arrival_max_fall] - $half}]]
    incr index
  }
}
tap_port_lockups

# The repeaters and the nets between them were held only against the repairs, which are done. The
# slew repair may size a repeater up, which a held cell refuses (ODB-0368).
unset_dont_touch [get_cells repeat_*]
unset_dont_touch [get_nets repeat_*]
source $flow_dir/lib/slew.tcl
# The repair looks each violating net up by the name that OpenSTA prints, in which the top's flattened
# names carry escaped brackets (u_fill_return.ret_data\[3\]) that the database does not find, and
# the repair stopped on such a net (invalid command name "NULL"). Here the net is taken from OpenSTA
# itself; the partitions' names have no such brackets, and their repair is left as it is.
set body [info body repair_extracted_slew]
set lookup {set net [$block findNet $name]}
if {[string first $lookup $body] < 0} {
  error "route: the slew repair no longer looks its nets up by name"
}
proc repair_extracted_slew {} [string map [list $lookup {set net [sta::sta_to_db_net [get_nets $name]]}] $body]
repair_extracted_slew

# A pin of an untouched cell beside a moved or new one can lose its access point: the detailed route
# after 460 hold buffers stopped on DRT-1231 at u_fill_return.response_ret[16] SE. Routing the nets
# of the cells that abut a moved one incrementally as well took 4,800 nets into the global route,
# which had not ended after 45 minutes. Once the changed nets have their guides, every signal wire
# is destroyed instead and the guides kept, so that the detailed router gives every pin its access
# again from the placement alone, as in the first detailed route.
# The incremental route of the 2,595 changed nets itself took 45 minutes in the run of commit
# a915a23, took the clock nets' rules off in region 7 (GRT-0273), and sent the repaired crossing
# nets round the directory: sign-off read setup -783.2 ps at SS behind a buffer that drives 117 fF
# (wire7541 to verdict_data[2][22], slew 3.2 ns) and 142 pins over the slew limit. Routing a changed
# net around the other nets' wires does the same. Every signal net is therefore routed again in full,
# as the routing stage's last route does (setup -402.1 -> -2.0 ps in its trial), around the clock
# nets, whose wires stay until then so that the groups keep the balance made on extracted wires.
rename global_route global_route_before_wires
proc global_route {args} {
  if {"-end_incremental" ni $args} {
    global_route_before_wires {*}$args
    return
  }
  set_global_routing_layer_adjustment M2-M5 $::route_adjustment
  foreach {layer adjustment} $::route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "route: wires of $count signal nets destroyed for the global route"
  pin_access
  global_route_before_wires -congestion_iterations $::route_iterations_global -verbose {*}$::route_global_options
  grt::set_critical_nets_percentage 0
  grt::set_resistance_aware 0
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  puts "route: wires of $count nets destroyed, their guides kept"
}
