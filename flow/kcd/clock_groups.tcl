# clock groups of the top: each partition behind its branch buffer, and each region of top
# registers behind its root

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# insertion inside a partition from its view at one corner, midway between first and last register
proc partition_insertion {master corner} {
  set in [open [partition_view $master _$corner.lib]]
  set text [read $in]
  close $in
  set start [string first {pin("clk_core")} $text]
  set insertion {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
    regexp -start $at {values\("([0-9.eE+-]+)"\)} $text -> value
    lappend insertion $value
  }
  return [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
}

# the buffer that heads a register's group, found up its clock net
proc group_head {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match clkregion_* [$cell getName]]} {
      return $cell
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Latency of each group, late at SS and early at FF, as the setup and hold checks see them: the
# mean over a region's registers, and a partition's pin plus its view's insertion.
proc group_latencies {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set head [group_head $inst]
    if {$head eq ""} continue
    dict lappend arrivals [$head getName] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  set latencies {}
  dict for {head values} $arrivals {
    dict set latencies $head [list [mean [lmap value $values {lindex $value 0}]] [mean [lmap value $values {lindex $value 1}]]]
  }
  foreach partition {u_vpipe0 u_vpipe1 u_vpipe2 u_vpipe3 u_dir} {
    set pin [get_pins $partition/clk_core]
    set master [[[[ord::get_db_block] findInst $partition] getMaster] getName]
    dict set latencies clkbranch_$partition [list \
      [expr {[get_property $pin arrival_max_rise] + [partition_insertion $master slow]}] \
      [expr {[get_property $pin arrival_min_rise] + [partition_insertion $master fast]}]]
  }
  return $latencies
}

# Groups early at both corners get a delay buffer ahead of their head, one a pass. A buffer adds
# about 1.7 times as much at SS as at FF, so a group late at FF is left alone even when early at SS,
# and the targets stay at the first latest latency of each corner, or the groups climb together.
proc balance_groups {passes window delay_cell label {before {}} {after {}}} {
  set latencies [group_latencies]
  dict for {group latency} $latencies {
    puts [format "cts: %-22s %6.1f ps SS %6.1f ps FF before balancing on %s" $group {*}$latency $label]
  }
  set target_slow [tcl::mathfunc::max {*}[lmap value [dict values $latencies] {lindex $value 0}]]
  set target_fast [tcl::mathfunc::max {*}[lmap value [dict values $latencies] {lindex $value 1}]]
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set early {}
    dict for {group latency} $latencies {
      lassign $latency slow fast
      if {$slow < $target_slow - $window && $fast < $target_fast - 0.4 * $window} {
        lappend early $group
      }
    }
    if {![llength $early]} break
    if {$before ne ""} {
      uplevel #0 $before
    }
    foreach group $early {
      set head [[ord::get_db_block] findInst $group]
      lassign [$head getLocation] x y
      set name clkdelay_${label}_$::delay_index
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $group/A] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name $name -net_name ${name}_net
      incr ::delay_index
      incr added
    }
    if {$after ne ""} {
      uplevel #0 $after
    }
    set latencies [group_latencies]
  }
  dict for {group latency} $latencies {
    puts [format "cts: %-22s %6.1f ps SS %6.1f ps FF on %s" $group {*}$latency $label]
  }
  set slow [lmap value [dict values $latencies] {lindex $value 0}]
  set fast [lmap value [dict values $latencies] {lindex $value 1}]
  puts [format "cts: %d delay buffers on %s, group means span %.1f ps at SS and %.1f ps at FF" $added $label \
    [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
    [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}]]
  return $added
}
set ::delay_index 0

# mean late arrival under each leaf buffer of the top's own registers
proc own_leaf_latencies {} {
  set latencies {}
  foreach pin [all_registers -clock_pins -clock clk_core] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock] || [group_head $inst] eq ""} continue
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
    dict lappend latencies [[$driver getInst] getName] [get_property $pin arrival_max_rise]
  }
  return [dict map {leaf values} $latencies {mean $values}]
}

# one flavour slower (1) or faster (-1); the flavours share one layout, so the routes stand
proc flavour_step {inst step} {
  if {![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> cell flavour]} {
    return 0
  }
  set flavours {SL L R}
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return 0
  }
  replace_cell [$inst getName] ${cell}_ASAP7_75t_[lindex $flavours $index]
  return 1
}

# cells of a group's own branch: its head, the feed buffers of a region and the delay buffers ahead
# of the head, the latter first
proc group_cells {group} {
  set block [ord::get_db_block]
  set head [$block findInst $group]
  set cells {}
  set net [[$head findITerm A] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"
         && [string match clkdelay_* [[$driver getInst] getName]]} {
    lappend cells [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[regexp {^clkregion_(\d+)$} $group -> index]} {
    foreach inst [$block getInsts] {
      if {[string match clkfeed_${index}_* [$inst getName]]} {
        lappend cells $inst
      }
    }
  }
  lappend cells $head
  return $cells
}

# The delay buffers step by some 30 ps at SS, so the group means are then tuned toward the
# partitions' mean by a flavour step of one cell of their own branch a pass, 6 to 12 ps at SS and
# 3 to 5 at FF, either way. A step that would move a group's FF mean past the guard is not taken.
# The flavours share one layout, so the wires and their parasitics stand; after each pass the
# estimates are made again by the given command, if any.
proc tune_groups {window fast_guard passes {label global} {after {estimate_parasitics -global_routing}}} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    set latencies [group_latencies]
    set partitions [dict filter $latencies key clkbranch_*]
    set target_slow [mean [lmap value [dict values $partitions] {lindex $value 0}]]
    set target_fast [mean [lmap value [dict values $partitions] {lindex $value 1}]]
    set stepped 0
    dict for {group latency} $latencies {
      lassign $latency slow fast
      set offset_slow [expr {$slow - $target_slow}]
      set offset_fast [expr {$fast - $target_fast}]
      if {$offset_slow > $window && $offset_fast > -$fast_guard} {
        set step -1
      } elseif {$offset_slow < -$window && $offset_fast < $fast_guard} {
        set step 1
      } else {
        continue
      }
      foreach cell [group_cells $group] {
        if {[flavour_step $cell $step]} {
          incr stepped
          break
        }
      }
    }
    set slow [lmap value [dict values $latencies] {lindex $value 0}]
    set fast [lmap value [dict values $latencies] {lindex $value 1}]
    puts [format "cts: tune pass %d on %s, partitions' mean %.1f ps SS %.1f ps FF, group means span %.1f ps SS %.1f ps FF, %d cells stepped a flavour" \
      $pass $label $target_slow $target_fast [expr {[tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow]}] \
      [expr {[tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast]}] $stepped]
    if {!$stepped} break
    if {$after ne ""} {
      uplevel #0 $after
    }
  }
  dict for {group latency} [group_latencies] {
    puts [format "cts: %-22s %6.1f ps SS %6.1f ps FF tuned on %s" $group {*}$latency $label]
  }
}

# The group means are balanced with delay buffers of some 30 ps at SS, and a region's leaves spread
# round its mean, so each leaf further than the window from the partitions' mean is trimmed a
# flavour at a time, some 5 ps a step.
proc trim_leaves {window passes} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < $passes} {incr pass} {
    set partitions {}
    dict for {group latency} [group_latencies] {
      if {[string match clkbranch_* $group]} {
        lappend partitions [lindex $latency 0]
      }
    }
    set target [mean $partitions]
    set leaves [own_leaf_latencies]
    set offsets [lmap value [dict values $leaves] {expr {$value - $target}}]
    set trimmed 0
    dict for {leaf value} $leaves {
      set offset [expr {$value - $target}]
      if {abs($offset) > $window} {
        incr trimmed [flavour_step [$block findInst $leaf] [expr {$offset > 0 ? -1 : 1}]]
      }
    }
    puts [format "cts: trim pass %d, partitions' mean %.1f ps, %d leaves from %.1f to %+.1f ps, %d moved a flavour" \
      $pass $target [dict size $leaves] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $trimmed]
    if {!$trimmed} break
    estimate_parasitics -global_routing
  }
}

