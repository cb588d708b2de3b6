source [file join [file dirname [info script]] common.tcl]

# sram clock pins, taken off their net until the register tree is built
proc detach_sram_clocks {} {
  global macro_masters
  set pins {}
  foreach master $macro_masters {
    foreach inst [srams $master] {
      set pin [$inst findITerm clk]
      lappend pins $pin
      $pin disconnect
    }
  }
  return $pins
}

# each pin joins the net of the nearest leaf buffer of the clock tree
proc attach_to_nearest_leaf {pins} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    }
  }
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set best ""
    set distance 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set here [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $here < $distance} {
        set best $leaf
        set distance $here
      }
    }
    $pin connect [[$best findITerm Y] getNet]
  }
}

load_stage $build_dir/3_place.odb
estimate_parasitics -placement

source $flow_dir/$design/clock.tcl
detailed_placement

# the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -max_utilization $repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_utilization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_cts
save_stage 4_cts
