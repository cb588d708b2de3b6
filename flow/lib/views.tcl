source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, the fast view gets the slow clock-to-output.
# The sdc leaves out its driving cell here, which the model would add to every arc.
dict set corner_views typical TT
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::writing_views 1
set ::clock_tree_built 1

# The input budgets are left out: the model sets them aside, and sdc.tcl refuses to replace a
# budget that has a reference pin, which the check margins below need to do.
rename ::set_input_delay ::budget_input_delay
proc ::set_input_delay {args} {}
read_constraints
rename ::set_input_delay {}
rename ::budget_input_delay ::set_input_delay

set model $build_dir/${design}_$corner.lib
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $model

# The model's clock-to-output arcs hold the late arrival only, which the top's hold check at fast
# then takes too. At the fast corner they are timed again with min analysis at each load of their
# tables, all outputs at once, before the check margins below set input delays that would reach
# the outputs. The top derates the arc by its own early 0.95 again, so each arrival is written
# divided by it and the block's derates count once.
set early_arc_corners {fast}
set top_early_derate 0.95

if {$corner in $early_arc_corners} {
  set in [open $model]
  set lines [split [read $in] \n]
  close $in

  # loads of the arcs' tables
  set loads {}
  set edge 0
  foreach line $lines {
    if {[regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
      set edge [expr {$type eq "rising_edge"}]
    } elseif {$edge && [regexp {^\s*index_1\(\x22([^\x22]+)\x22\);} $line -> axis]} {
      lappend loads {*}[split [string map {" " ""} $axis] ,]
    }
  }
  set loads [lsort -real -unique $loads]

  # The parasitics are read again at each load: a reduced output net keeps the port load it was
  # first reduced with, so set_load alone leaves the driver's delay at the constraints' 4 fF.
  # Each output keeps the earliest path of every clock that reaches it, under the clock port the
  # path starts from, which is the related pin of that clock's arcs (the top has clk_core and clk_fab).
  set early {}
  foreach load $loads {
    set_load $load [all_outputs]
    read_spef $build_dir/6_final.spef

    # a vertex's paths are read as they stand, so the arrivals are found first
    sta::find_timing
    foreach port [all_outputs] {
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf min]
        while {[$paths has_next]} {
          set path [$paths next]
          set arrival [get_property $path arrival]
          if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
          set arc [list [get_full_name $port] [get_full_name [lindex [$path pins] end]] $rf]
          set key [format %.5f $load]
          if {[dict exists $early $arc $key] && [dict get $early $arc $key] <= $arrival} continue
          dict set early $arc $key $arrival
        }
        $paths finish
      }
    }
  }
  # The output loads stay at the last one: nothing below times an output.

  # early values over the model's
  set pin ""
  set related ""
  set edge 0
  set rf ""
  set written 0
  set clocks {}
  set out {}
  foreach line $lines {
    if {[regexp {^    pin\(\x22([^\x22]+)\x22\)} $line -> pin]} {
      set edge 0
    } elseif {[regexp {related_pin\s*:\s*\x22([^\x22]+)\x22} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
      set edge [expr {$type eq "rising_edge"}]
    } elseif {$edge && [regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
    } elseif {$edge && [regexp {^\s*(rise|fall)_transition\(} $line]} {
      set rf ""
    } elseif {$rf ne "" && [regexp {^\s*index_1\(\x22([^\x22]+)\x22\);} $line -> axis]} {
      set arc [list $pin $related $rf]
      set values {}
      foreach load [split [string map {" " ""} $axis] ,] {
        set key [format %.5f $load]
        if {![dict exists $early $arc $key]} {
          error "views: no early arrival at $pin $rf from $related for a load of $load fF"
        }
        lappend values [format %.5f [expr {[dict get $early $arc $key] / $top_early_derate}]]
      }
    } elseif {$rf ne "" && [regexp {^(\s*values\(\x22)[-0-9.eE+, ]+(\x22\);.*)$} $line -> head tail]} {
      set line "$head[join $values ,]$tail"
      incr written
      dict set clocks $related 1
      set rf ""
    }
    lappend out $line
  }
  set handle [open $model w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "views: $written clock-to-output tables written with the early arrival at [llength $loads] loads,\
    from [join [dict keys $clocks] { and }]"
}

# write_timing_model sets the derates aside while it times the block, and times every input from a
# step, so its scalar setup and hold values leave out the derate inside the block and the slower
# first cells behind a slow pin. They are timed again here with the derates in place, from an
# ideal launch at each input at each data transition below, and written as tables over the model's.
set check_transitions {0 80 320}

proc check_margins {transitions} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend inputs $port
    }
  }
  set margins {}
  foreach clock [all_clocks] {
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $inputs
    foreach transition $transitions {
      set_input_transition $transition $inputs
      foreach port $inputs {
        foreach rf {rise fall} {
          foreach {check delay edge} [list setup max $period hold min 0.0] {
            set ends [find_timing_paths -path_delay $delay -${rf}_from $port -rise_to $clock \
              -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} continue
            set slack [get_property [lindex $ends 0] slack]
            if {abs($slack) > 1e6} continue
            dict lappend margins [list [get_name $clock] [get_full_name $port] $check $rf] [expr {$edge - $slack}]
          }
        }
      }
    }
  }
  return $margins
}

proc write_margins {file margins transitions} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set axis "index_1(\x22[join [lmap value $transitions {format %.5f $value}] {, }]\x22);"
  set pin ""
  set related ""
  set check ""
  set rf ""
  set written 0
  set out {}
  foreach line $lines {
    if {[regexp {^  lu_table_template\(template_1\)} $line]} {
      lappend out "  lu_table_template(check_transition) {" "    variable_1 : constrained_pin_transition;" \
        "    $axis" "  }"
    }
    if {[regexp {^    pin\(\x22([^\x22]+)\x22\)} $line -> pin]} {
      set related ""
      set check ""
    } elseif {[regexp {related_pin\s*:\s*\x22([^\x22]+)\x22} $line -> related]} {
    } elseif {[regexp {timing_type\s*:\s*(setup|hold)_rising\s*;} $line -> check]} {
    } elseif {[regexp {timing_type\s*:} $line]} {
      set check ""
    } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent rf tail]} {
      set key [list $related $pin $check $rf]
      if {[dict exists $margins $key] && [llength [dict get $margins $key]] == [llength $transitions]} {
        lappend out "$indent${rf}_constraint(check_transition)$tail" "$indent  $axis"
        continue
      } else {
        set rf ""
      }
    } elseif {$rf ne "" && [regexp {^(\s*values\(\x22)[-0-9.eE+]+(\x22\);.*)$} $line -> head tail]} {
      set values [join [lmap value [dict get $margins [list $related $pin $check $rf]] {format %.5f $value}] ", "]
      set line "$head$values$tail"
      incr written
      set rf ""
    }
    lappend out $line
  }
  set handle [open $file w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "views: $written setup and hold tables written with the derates, at data transitions of $transitions ps"
}

write_margins $model [check_margins $check_transitions] $check_transitions

# Sign-off's IR run draws a block's current at the middle of each supply pin shape, so a whole
# strap took all of it at one point. The straps are written as 2 um pieces a micron apart, which
# draws the current along them as the rails do. Each crossing strap of the top then lies wholly on
# one piece.
proc supply_pieces {file} {
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  set out {}
  set supply 0
  set pieces 0
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set supply [expr {$pin in {VDD VSS}}]
    } elseif {[regexp {^  END } $line]} {
      set supply 0
    }
    if {$supply && [regexp {^(\s*)RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> indent x1 y1 x2 y2]
        && $y2 - $y1 > 4.0} {
      for {set y $y1} {$y + 2.0 < $y2} {set y [expr {$y + 1.0}]} {
        lappend out [format "%sRECT %s %.3f %s %.3f ;" $indent $x1 $y $x2 [expr {$y + 2.0}]]
        incr pieces
      }
      lappend out [format "%sRECT %s %.3f %s %s ;" $indent $x1 [expr {$y2 - 2.0}] $x2 $y2]
      incr pieces
      continue
    }
    lappend out $line
  }
  if {!$pieces} {
    error "views: no supply strap in $file"
  }
  set handle [open $file w]
  puts -nonewline $handle [join $out \n]
  close $handle
  puts "views: supply straps written as $pieces pieces"
}

if {$corner eq "typical"} {
  write_partition_lef $build_dir/$design.lef
  supply_pieces $build_dir/$design.lef
}
