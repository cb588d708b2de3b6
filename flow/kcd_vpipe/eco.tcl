source [file join [file dirname [file dirname [info script]]] lib common.tcl]
source $flow_dir/$block_name/clock.tcl
source $flow_dir/lib/cuts.tcl
source $flow_dir/lib/edit_route.tcl
set base_dir $::env(BASE_DIR)
set eco_module kcd_vpipe_tag_we
set eco_instance u_tag_we
set eco_region tag_write_enable
set eco_cell_limit 200

proc net_name {text} {
  return [string trim [string map {\\ {}} $text]]
}

# every module of a mapped netlist: port widths and cells with their pin connections
proc read_netlist {file} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set modules {}
  set module ""
  set cell ""
  foreach line $lines {
    if {[regexp {^module (\w+)\(} $line -> module]} {
      dict set modules $module {ports {} cells {}}
    } elseif {$module eq ""} {
      continue
    } elseif {[regexp {^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);} $line -> direction msb name]} {
      dict set modules $module ports $name [list $direction [expr {$msb eq "" ? 0 : $msb + 1}]]
    } elseif {[regexp {^\s*assign\s} $line]} {
      error "eco: $module of $file has an assignment: $line"
    } elseif {[regexp {^\s*(\w+)\s+(\\\S+|\S+)\s*\($} $line -> master name]} {
      set cell [net_name $name]
      dict set modules $module cells $cell master $master
      dict set modules $module cells $cell pins {}
    } elseif {$cell ne "" && [regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin value]} {
      dict set modules $module cells $cell pins $pin [string trim $value]
    } elseif {[regexp {^\s*\);} $line]} {
      set cell ""
    } elseif {[regexp {^endmodule} $line]} {
      set module ""
    }
  }
  return $modules
}

# the nets of a connection, lowest bit first
proc connection_bits {value} {
  if {[string index $value 0] ne "\{"} {
    return [list [net_name $value]]
  }
  return [lreverse [lmap bit [split [string trim $value "{}"] ,] {net_name $bit}]]
}

proc port_bits {name width} {
  if {$width == 0} {
    return [list $name]
  }
  set bits {}
  for {set index 0} {$index < $width} {incr index} {
    lappend bits "$name\[$index\]"
  }
  return $bits
}

proc sequential {master} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]
}

proc output_pins {master} {
  global master_outputs
  if {![info exists master_outputs($master)]} {
    set master_outputs($master) {}
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getIoType] eq "OUTPUT"} {
        lappend master_outputs($master) [$mterm getName]
      }
    }
  }
  return $master_outputs($master)
}

# net to driving cell and pin, for one module
proc drivers {cells} {
  set found {}
  dict for {name cell} $cells {
    set master [dict get $cell master]
    if {[[ord::get_db] findMaster $master] eq "NULL"} continue
    foreach pin [output_pins $master] {
      if {[dict exists $cell pins $pin]} {
        dict set found [net_name [dict get $cell pins $pin]] [list $name $pin]
      }
    }
  }
  return $found
}

proc db_inst {name} {
  if {![dict exists $::inst_by_name $name]} {
    return NULL
  }
  return [dict get $::inst_by_name $name]
}

proc db_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  return $net
}

proc new_gate {name master} {
  set master_cell [[ord::get_db] findMaster $master]
  if {$master_cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $master_cell $name]
  $inst setLocation $::center_x $::center_y
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# A parent net that the base has no pin for is rebuilt from its cone in the resynthesized parent,
# down to registers and ports, which keep their names in the database.
proc parent_net {name} {
  global parent_nets parent_cells parent_drivers
  if {[dict exists $parent_nets $name]} {
    return [dict get $parent_nets $name]
  }
  set port [$::block findBTerm $name]
  if {$port ne "NULL"} {
    set net [$port getNet]
  } elseif {![dict exists $parent_drivers $name]} {
    error "eco: nothing drives $name in the resynthesized parent"
  } else {
    lassign [dict get $parent_drivers $name] cell pin
    set master [dict get $parent_cells $cell master]
    if {[sequential $master]} {
      set inst [db_inst $cell]
      if {$inst eq "NULL"} {
        error "eco: register $cell is not in the base database"
      }
      set net [db_net $inst $pin]
    } else {
      set inst [new_gate eco$cell $master]
      set net [new_net eco_$name]
      dict for {input value} [dict get $parent_cells $cell pins] {
        if {$input eq $pin} continue
        [$inst findITerm $input] connect [parent_net [net_name $value]]
      }
      [$inst findITerm $pin] connect $net
    }
  }
  dict set parent_nets $name $net
  return $net
}

# Outside the module, the sweep may take only a base buffer on one of the module's own nets. Each
# base build names such a buffer anew, so the eco writes its name into the frozen check's exceptions.
proc buffer_of_module {inst module} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [net_name [[$iterm getNet] getName]]
    }
  }
  return [expr {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [llength $inputs] == 1
    && [string match $module/* [lindex $inputs 0]]}]
}

# a base output pin is the net of its driver, or of the net ahead of a buffer that the flow removed
proc base_output_net {bit} {
  global base_drivers base_cells eco_instance
  while {[dict exists $base_drivers $bit]} {
    lassign [dict get $base_drivers $bit] cell pin
    set inst [db_inst $eco_instance/$cell]
    if {$inst ne "NULL"} {
      return [db_net $inst $pin]
    }
    if {![string match BUF* [dict get $base_cells $cell master]]} {
      error "eco: driver $cell of $bit is not in the base database"
    }
    set bit [net_name [dict get $base_cells $cell pins A]]
  }
  error "eco: no driver of $bit in the base module"
}

# base database
read_libraries
read_db $base_dir/6_final.odb
set_parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $base_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints
set_repair_cells
report_stage eco_base

set block [ord::get_db_block]
set db [ord::get_db]
remove_fillers

set before {}
set inst_by_name {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  dict set inst_by_name [net_name [$inst getName]] $inst
}
set region_box [lindex [[$block findRegion $eco_region] getBoundaries] 0]
set center_x [expr {([$region_box xMin] + [$region_box xMax]) / 2}]
set center_y [expr {([$region_box yMin] + [$region_box yMax]) / 2}]
set added {}

global_route -start_incremental

# the module in both netlists, and the resynthesized parent
set new_netlist [read_netlist $build_dir/1_synth.v]
set base_netlist [read_netlist $base_dir/1_synth.v]
set ports [dict get $new_netlist $eco_module ports]
set cells [dict get $new_netlist $eco_module cells]
set base_cells [dict get $base_netlist $eco_module cells]
set base_drivers [drivers $base_cells]
set parent_cells [dict get $new_netlist $design cells]
set parent_drivers [drivers $parent_cells]
set parent_nets {}
set connections [dict get $parent_cells $eco_instance pins]
unset new_netlist base_netlist

# inputs: a pin of the base module keeps the net that its gates read there
set pin_nets {}
set touched {}
dict for {pin shape} $ports {
  lassign $shape direction width
  if {$direction ne "input"} continue
  foreach bit [port_bits $pin $width] outside [connection_bits [dict get $connections $pin]] {
    set net NULL
    dict for {cell base_cell} $base_cells {
      dict for {base_pin value} [dict get $base_cell pins] {
        set inst [db_inst $eco_instance/$cell]
        if {$net eq "NULL" && [net_name $value] eq $bit && $inst ne "NULL"} {
          set net [db_net $inst $base_pin]
        }
      }
    }
    if {$net eq "NULL"} {
      set net [parent_net $outside]
      puts "eco: new pin $bit takes $outside from its cone"
    }
    dict set pin_nets $bit $net
  }
}

# registers keep their instance, clock leaf and scan chain, and take the new data input
set registers {}
dict for {name cell} $cells {
  set master [dict get $cell master]
  if {![sequential $master]} continue
  set inst [db_inst $eco_instance/$name]
  if {$inst eq "NULL"} {
    error "eco: register $eco_instance/$name is not in the base database"
  }
  dict set registers $name $inst
  dict for {pin value} [dict get $cell pins] {
    if {$pin in [output_pins $master]} {
      dict set pin_nets [net_name $value] [db_net $inst $pin]
    }
  }
  set data [$inst findITerm D]
  if {[$data getNet] ne "NULL"} {
    dict set touched [[$data getNet] getName] 1
  }
  $data disconnect
}

# outputs lose their old drivers, and those gates are swept below
set old {}
foreach inst [$block getInsts] {
  set name [net_name [$inst getName]]
  if {[string match $eco_instance/* $name] && ![dict exists $registers [string range $name [string length $eco_instance/] end]]} {
    lappend old $inst
  }
}
set outputs {}
dict for {pin shape} $ports {
  lassign $shape direction width
  if {$direction ne "output"} continue
  foreach bit [port_bits $pin $width] {
    lappend outputs $bit
    dict set pin_nets $bit [base_output_net $bit]
  }
}
foreach bit $outputs {
  set net [dict get $pin_nets $bit]
  dict set touched [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
}

# new gates, named after the synthesized ones; a buffer between two pins that the base flow
# merged into one net is left out
set group [$block findGroup $eco_region]
dict for {name cell} $cells {
  set master [dict get $cell master]
  if {[sequential $master]} continue
  set pins [dict get $cell pins]
  if {[string match BUF* $master] && [dict exists $pin_nets [net_name [dict get $pins A]]]
      && [dict exists $pin_nets [net_name [dict get $pins Y]]]
      && [dict get $pin_nets [net_name [dict get $pins A]]] eq [dict get $pin_nets [net_name [dict get $pins Y]]]} {
    continue
  }
  set inst [new_gate $eco_instance/eco$name $master]
  $group addInst $inst
  dict for {pin value} $pins {
    set inside [net_name $value]
    if {![dict exists $pin_nets $inside]} {
      dict set pin_nets $inside [new_net $eco_instance/eco$inside]
    }
    [$inst findITerm $pin] connect [dict get $pin_nets $inside]
  }
}
dict for {name inst} $registers {
  [$inst findITerm D] connect [dict get $pin_nets [net_name [dict get $cells $name pins D]]]
}

# every output has exactly one driver again
foreach bit $outputs {
  set count 0
  foreach iterm [[dict get $pin_nets $bit] getITerms] {
    incr count [$iterm isOutputSignal]
  }
  if {$count != 1} {
    error "eco: output $bit has $count drivers"
  }
}

# sweep: a gate whose outputs drive nothing goes, and so may the gates that fed it
set candidates $old
set removed 0
set swept_outside {}
while {[llength $candidates]} {
  set next {}
  foreach inst $candidates {
    if {[info exists gone($inst)]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [sequential [$master getName]] || ![string match CORE* [$master getType]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        incr loads
      }
      foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
          incr loads
        }
      }
    }
    if {$loads} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] 1
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [$other getInst] ne $inst} {
          lappend next [$other getInst]
        }
      }
    }
    set name [net_name [$inst getName]]
    if {![string match $eco_instance/* $name]} {
      if {![buffer_of_module $inst $eco_instance]} {
        error "eco: the sweep reaches $name ([$master getName]) outside $eco_instance"
      }
      lappend swept_outside $name
    }
    set gone($inst) 1
    odb::dbInst_destroy $inst
    incr removed
  }
  set candidates $next
}
set dead_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    incr dead_nets
  }
}
puts "eco: [llength $added] gates added, $removed swept, $dead_nets nets emptied, [dict size $registers] registers kept"

# exceptions of the frozen check, which the sign-off configuration includes
set out [open $build_dir/frozen_except.toml w]
puts $out "\[frozen\]"
puts $out "except = \[[join [lmap name [list $eco_instance/* {*}$swept_outside] {format {"%s"} $name}] {, }]\]"
close $out
puts "eco: swept outside $eco_instance: [expr {[llength $swept_outside] ? $swept_outside : {none}}]"

# only new and resized cells move, the new gates inside the fence
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

legalize_changed $before
report_stage eco_placed

# setup and hold of the new paths
repair_timing -setup -setup_margin $eco_margin -max_utilization [expr {max(85, $repair_utilization)}]
unset_dont_use [get_lib_cells */HB*xp67*]
repair_timing -hold -hold_margin $eco_margin -max_utilization [expr {max(85, $repair_utilization)}]
legalize_changed $before
check_placement -verbose

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
proc destroy_wires {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

destroy_wires [dict keys $touched]
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
write_db $build_dir/eco_groute.odb

# Points, vias and layers of every wire, in no order. The router writes back the wires of nets it
# did not change with other path order and taper marks, so the encoding itself can't be compared.
proc wire_shapes {} {
  set decoder [odb::dbWireDecoder]
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set items {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      switch $opcode \
        $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_JUNCTION - $::odb::dbWireDecoder_SHORT {
          lappend items [[$decoder getLayer] getName]
        } $::odb::dbWireDecoder_POINT {
          lappend items [$decoder getPoint]
        } $::odb::dbWireDecoder_POINT_EXT {
          lappend items [$decoder getPoint_ext]
        } $::odb::dbWireDecoder_VIA {
          lappend items [[$decoder getVia] getName]
        } $::odb::dbWireDecoder_TECH_VIA {
          lappend items [[$decoder getTechVia] getName]
        } $::odb::dbWireDecoder_RECT {
          lappend items rect
        }
    }
    dict set shapes [$net getName] [lsort $items]
  }
  return $shapes
}

set kept_wires [wire_shapes]

route_edited $build_dir/reports/eco_drc.rpt eco
if {![design_is_routed]} {
  error "eco: unrouted nets are left"
}

# untouched nets that the router moved, and markers left
set moved_wires {}
dict for {name shape} [wire_shapes] {
  if {[dict exists $kept_wires $name] && [dict get $kept_wires $name] ne $shape} {
    set net [$block findNet $name]
    lappend moved_wires "$name [$net getSigType][expr {[$net getNonDefaultRule] ne "NULL" ? " ndr" : ""}]"
  }
}
set out [open $build_dir/reports/eco_wires.rpt w]
puts $out [join $moved_wires \n]
close $out
set clock_wires [llength [lsearch -all $moved_wires "* CLOCK*"]]
puts "eco: [llength $moved_wires] nets outside the eco rerouted by the router, $clock_wires of them clock nets"

set in [open $build_dir/reports/eco_drc.rpt]
set markers [regexp -all {violation type:} [read $in]]
close $in
puts "eco: $markers detailed-route markers"

# The new cone can read several ps worse on extracted wires than on the placement estimate (+4.6 to
# -1.1 ps from install_set to the replay queue's early bits on the base of commit 5715d92), so a setup
# miss left after the route is repaired on extracted parasitics. Only the eco's own cells may change
# or be added, and only the touched nets are routed again.
extract_wires $build_dir/eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_routed.spef
}
report_stage eco_routed
if {[sta::worst_slack -corner slow -max] < 0} {
  set routed {}
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set held {}
  foreach inst [$block getInsts] {
    if {[string match $eco_instance/* [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_margin -max_utilization [expr {max(85, $repair_utilization)}]
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  legalize_changed $routed
  set repaired {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set repaired [$net getName] 1
      }
    }
  }
  destroy_wires [dict keys $repaired]
  puts "eco: [dict size $repaired] nets routed again after the repair on extracted wires"
  global_route -end_incremental
  route_edited $build_dir/reports/eco_drc.rpt eco
  if {![design_is_routed]} {
    error "eco: unrouted nets are left after the repair"
  }
  set in [open $build_dir/reports/eco_drc.rpt]
  set markers [regexp -all {violation type:} [read $in]]
  close $in
  puts "eco: $markers detailed-route markers after the repair"
}

# fill as in the base finish
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# cells added, removed, resized and moved against the base
set counts {added 0 removed 0 resized 0 moved 0}
set lines {}
set after {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  dict set after $name 1
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    dict incr counts added
    lappend lines "added $name $master"
    continue
  }
  lassign [dict get $before $name] location base_master
  if {$base_master ne $master} {
    dict incr counts resized
    lappend lines "resized $name $base_master $master"
  }
  if {$location ne [$inst getLocation]} {
    dict incr counts moved
    lappend lines "moved $name"
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    dict incr counts removed
    lappend lines "removed $name [lindex $state 1]"
  }
}
set changed [expr {[dict get $counts added] + [dict get $counts moved]}]
set out [open $build_dir/reports/eco_cells.rpt w]
puts $out [join $lines \n]
puts $out "cells added [dict get $counts added] removed [dict get $counts removed] resized [dict get $counts resized] moved [dict get $counts moved]"
puts $out "added or moved $changed of $eco_cell_limit"
close $out
puts "eco: added [dict get $counts added] removed [dict get $counts removed] resized [dict get $counts resized] moved [dict get $counts moved], added or moved $changed of $eco_cell_limit"

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/6_final.v

extract_wires $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_clock_skew
report_stage 6_final

if {$changed > $eco_cell_limit} {
  error "eco: $changed cells added or moved, more than $eco_cell_limit"
}
if {$markers} {
  error "eco: $markers detailed-route markers in reports/eco_drc.rpt"
}
