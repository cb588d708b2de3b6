# Long buses follow the middle channel with repeaters at fixed points, so that a net crosses only
# the directory without one. Left to repair, the requests to the east pipelines had repeaters only
# where the legalizer found room, and the global router took some of them twice their length.
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
# A BUFx4 took 170 ps at SS to drive the 75 to 130 um between points, which left the requests to the
# east pipelines 460 ps short at global route.
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc partition_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}

lassign [partition_box u_vpipe0] west_left north_bottom west_right
lassign [partition_box u_vpipe2] - - - south_top
lassign [partition_box u_dir] dir_left - dir_right
lassign [partition_box u_vpipe1] east_left - east_right
set middle [expr {($south_top + $north_bottom) / 2}]
set west_channel [expr {($west_right + $dir_left) / 2}]
set east_channel [expr {($dir_right + $east_left) / 2}]
set west_half [expr {($west_left + $west_right) / 2}]
set east_half [expr {($east_left + $east_right) / 2}]

# Repeaters that stand at one point are spread over a few columns and along the channel, centred
# on the point. The 700 nets that cross the directory have M6 alone there, at about 5 tracks a
# micron, so a vertical channel spreads them over some 190 um. Within 47 um, and within 95 um,
# global routing overflowed M6 over the directory.
set crowd {}
proc crowd_offset {key vertical} {
  set count [expr {[dict exists $::crowd $key] ? [dict get $::crowd $key] : 0}]
  dict set ::crowd $key [expr {$count + 1}]
  set across [expr {$count % 8 - 3.5}]
  set along [expr {($count / 8) * (($count / 8) % 2 ? -1 : 1) / 2}]
  if {$vertical} {
    return [list [expr {$across * 0.9}] [expr {$along * 2.16}]]
  }
  return [list [expr {$along * 1.3}] [expr {$across * 0.54}]]
}

# a chain of repeaters on a net, from its driver toward its partition pin or register, through
# the points given as {x y vertical}
proc repeat_net {net points tag} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set source $net
  set index 0
  foreach point $points {
    lassign $point x y vertical
    lassign [crowd_offset "$x $y" $vertical] dx dy
    set name "repeat_${tag}_$index"
    set buffer [odb::dbInst_create $block $::repeater_master $name]
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $source
    $buffer setLocation [expr {int(($x + $dx) * $::dbu)}] [expr {int(($y + $dy) * $::dbu)}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
}

# Global placement's repair left buffers on these nets wherever it placed them. They are taken
# out, so that the chain alone drives the net.
proc placement_buffer {inst} {
  return [expr {[string match place* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
  foreach bterm [$from getBTerms] {
    $bterm disconnect
    $bterm connect $to
  }
}

proc absorb_buffers {net} {
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [placement_buffer [$driver getInst]]} {
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    move_loads $net $upstream
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upstream
    set driver [$net getFirstOutput]
  }
  set found 1
  while {$found} {
    set found 0
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isInputSignal] || ![placement_buffer $buffer]} continue
      set downstream [[$buffer findITerm Y] getNet]
      $iterm disconnect
      if {$downstream ne "NULL"} {
        move_loads $downstream $net
        odb::dbNet_destroy $downstream
      }
      odb::dbInst_destroy $buffer
      set found 1
      break
    }
  }
  return $net
}

# the net that reaches a port from a register's output, through at most one inverter
proc port_net_after {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set net [absorb_buffers $net]
  if {[llength [$net getBTerms]]} {
    return $net
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    return NULL
  }
  set output [[[lindex $loads 0] getInst] getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return NULL
  }
  set net [absorb_buffers [$output getNet]]
  return [expr {[llength [$net getBTerms]] ? $net : "NULL"}]
}

# a clean net name for a tag
proc net_tag {net} {
  return [regsub -all {[^A-Za-z0-9]+} [$net getName] _]
}

# requests and their ready to the east pipelines, along the middle channel
set repeated 0
foreach pipe {u_vpipe1 u_vpipe3} {
  foreach iterm [[$block findInst $pipe] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match req_* $name]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set net [absorb_buffers $net]
    set path [list [list $west_half $middle 0] [list $west_channel $middle 1] [list $east_channel $middle 1]]
    if {[$iterm isOutputSignal]} {
      set path [lreverse $path]
    }
    repeat_net $net $path [net_tag $net]
    incr repeated
  }
}

# The west pipelines' verdicts cross the directory to their registers in the east channel, and go
# on along the middle channel to the east pins.
set registers 0
foreach pipe {u_vpipe0 u_vpipe2} {
  foreach iterm [[$block findInst $pipe] getITerms] {
    if {![string match verdict_* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set net [absorb_buffers $net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![[$inst getMaster] isSequential]} continue
      lassign [crowd_offset "register $pipe" 1] dx dy
      $inst setLocation [expr {int(($east_channel + $dx) * $dbu)}] [expr {int(($middle + $dy + ($pipe eq "u_vpipe0" ? 7 : -7)) * $dbu)}]
      $inst setPlacementStatus PLACED
      incr registers
      set output [port_net_after [[$inst findITerm QN] getNet]]
      if {$output ne "NULL"} {
        repeat_net $output [list [list $east_half $middle 0]] [net_tag $output]
      }
    }
    repeat_net $net [list [list $west_channel $middle 1]] [net_tag $net]
    incr repeated
  }
}
puts "hook: $repeated buses along the middle channel, $registers verdict registers in the east channel"

# Repair would take the repeaters out again, so they are dont_touch. So are the nets that run from
# one repeater to the next, since repair_design stops (RSZ-3006) where it would buffer a net ahead
# of a dont_touch load. A net with other loads stays free, because repair stops there too
# (ODB-0372) when it would move one of those loads. Supplies are joined first, which dont_touch
# would skip.
global_connect
set_dont_touch [get_cells repeat_*]
foreach inst [$block getInsts] {
  if {![string match repeat_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  set only_repeaters 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match repeat_* [[$iterm getInst] getName]]} {
      set only_repeaters 0
    }
  }
  if {$only_repeaters} {
    set_dont_touch [get_nets [$net getName]]
  }
}

# Each lockup latch stands beside the scan input that it drives. From the placer's spot, its path
# to the pin, which has half a cycle, missed by 100 ps, and hold repair at its input then stopped
# short (RSZ-0064), since every delay there was borrowed from that path.
set latches 0
foreach inst [$block getInsts] {
  if {![string match {u_*_lockup*.u_latch} [$inst getName]] || [string match u_core_* [$inst getName]]} continue
  set pin ""
  foreach iterm [[absorb_buffers [[$inst findITerm Q] getNet]] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$pin eq ""} {
    error "hook: [$inst getName] drives no partition pin"
  }
  lassign [$pin getAvgXY] found x y
  set box [[$pin getInst] getBBox]
  set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
  set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
  set outside [expr {int(2.0 * $dbu)}]
  switch $side {
    0 { set x [expr {[$box xMin] - $outside}] }
    1 { set x [expr {[$box xMax] + $outside}] }
    2 { set y [expr {[$box yMin] - $outside}] }
    3 { set y [expr {[$box yMax] + $outside}] }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr latches
}
puts "hook: $latches lockup latches beside their partitions' scan inputs"

suppress_message ODB 383
estimate_parasitics -placement
