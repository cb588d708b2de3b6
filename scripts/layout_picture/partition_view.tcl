# The gui stays open after an error, so the drawing is sourced again under catch and every end exits.
if {![info exists drawing]} {
  set drawing 1
  if {[catch {source [info script]} message]} {
    puts "partition_view: $message"
    exit 1
  }
  exit 0
}

set odb_file $::env(ODB)
set picture $::env(PICTURE)
set sram_picture [expr {[info exists ::env(SRAM_PICTURE)] ? $::env(SRAM_PICTURE) : ""}]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition [$block getName]

# units by highlight group
set colours {0 {green #00ff00} 1 {yellow #ffff00} 2 {cyan #00ffff} 3 {magenta #ff00ff} 4 {red #ff0000}
  5 {{dark green} #008000} 6 {{dark magenta} #800080} 7 {blue #0000ff}}
set units [dict create \
  kcd_vpipe [list u_lookup 0 kcd_vpipe 1 u_replay 2 u_fill 3 u_ingress 4 u_tag_we 5 u_resolve 6 u_check 7] \
  kcd_dir [list gen_bank\[0\] 0 kcd_dir 1 u_transactions 2 gen_bank\[1\] 3 gen_miss 4 u_update 5 gen_bank\[2\] 6 \
    gen_bank\[3\] 7]]
if {![dict exists $units $partition]} {
  error "no units for $partition"
}
set units [dict get $units $partition]

proc named_unit {name} {
  global units
  set first [string map {\\ ""} [lindex [split $name ./] 0]]
  regsub {^gen_miss\[\d+\]$} $first gen_miss first
  if {[dict exists $units $first]} {
    return $first
  }
  return ""
}

# logic cells and their connections
set cells {}
set unit [dict create]
set sinks [dict create]
set drivers [dict create]
set leaf_nets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  set fanout {}
  set fanin {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lappend fanout [[$load getInst] getName]
        }
      }
    } elseif {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
        lappend fanin [[$driver getInst] getName]
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set leaf_nets [$net getName] $net
      }
    }
  }
  if {$fanout eq "" && $fanin eq ""} continue
  lappend cells $name
  dict set sinks $name $fanout
  dict set drivers $name $fanin
  set named [named_unit $name]
  if {$named ne ""} {
    dict set unit $name $named
  } elseif {[$master isSequential]} {
    dict set unit $name $partition
  }
}
if {![dict size $leaf_nets]} {
  error "no register clock pins in $odb_file"
}

# Synthesis flattened the logic, so only the registers keep their unit in their names. Any other cell
# takes the unit most common among the cells it drives that have one, the registers first and then
# outward a level at a time, so the registers nearest ahead of it decide. A cell that reaches no
# register takes its unit the same way from the cells that drive it, and the rest belong to the
# partition's own logic.
proc spread {neighbours} {
  global cells unit units
  while 1 {
    set found [dict create]
    foreach name $cells {
      if {[dict exists $unit $name]} continue
      set votes [dict create]
      foreach other [dict get $neighbours $name] {
        if {[dict exists $unit $other]} {
          dict incr votes [dict get $unit $other]
        }
      }
      set best ""
      dict for {candidate count} $votes {
        if {$best eq "" || $count > [dict get $votes $best]
            || ($count == [dict get $votes $best] && [dict get $units $candidate] < [dict get $units $best])} {
          set best $candidate
        }
      }
      if {$best ne ""} {
        dict set found $name $best
      }
    }
    if {![dict size $found]} break
    set unit [dict merge $unit $found]
  }
}
spread $sinks
spread $drivers

# unit colours
set counts [dict create]
foreach name $cells {
  if {![dict exists $unit $name]} {
    dict set unit $name $partition
  }
  set group [dict get $units [dict get $unit $name]]
  gui::highlight_inst $name $group
  dict incr counts [dict get $unit $name]
}
dict for {name group} $units {
  puts [format "partition_view: %-16s %-13s %6d cells" $name [lindex [dict get $colours $group] 0] \
    [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]]
}

# leaf nets and their drivers selected
proc show_leaves {nets} {
  gui::clear_selections
  set drivers [dict create]
  foreach net $nets {
    gui::selection_add_net [$net getName]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] 1
    }
  }
  foreach name [dict keys $drivers] {
    gui::selection_add_inst $name
  }
  return [dict size $drivers]
}
set leaf_drivers [show_leaves [dict values $leaf_nets]]
puts "partition_view: [dict size $leaf_nets] leaf nets from $leaf_drivers drivers"

# Outlines are rulers, which the viewer labels with their lengths in um. A sram's name is left to the
# viewer, which writes it along the sram, since on a narrow sram at the die's edge it ran into the die's.
proc outline {box name label} {
  global dbu
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x0 y0 x1 y1
  gui::add_ruler $x0 $y0 $x1 $y0 "" ${name}_south
  gui::add_ruler $x1 $y0 $x1 $y1 "" ${name}_east
  gui::add_ruler $x1 $y1 $x0 $y1 $label ${name}_north
  gui::add_ruler $x0 $y1 $x0 $y0 "" ${name}_west
}
set die [$block getDieArea]
outline $die $partition $partition
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    outline [$inst getBBox] [$inst getName] ""
  }
}
if {![llength $srams]} {
  error "no sram in $odb_file"
}

# legend under the die, four units to a row
set width 1200
lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] x0 y0 x1 y1
set margin [expr {0.04 * ($x1 - $x0)}]
set pixel_size [expr {($x1 - $x0 + 2 * $margin) / $width}]
set row [expr {26 * $pixel_size}]
set column [expr {($x1 - $x0) / 4}]
set index 0
dict for {name group} [lsort -stride 2 -integer -index 1 $units] {
  set label [expr {$name eq $partition ? "$partition top" : $name}]
  gui::add_label [expr {$x0 + ($index % 4) * $column}] [expr {$y0 - $margin - ($index / 4) * $row}] $label \
    "left center" [lindex [dict get $colours $group] 1] 12
  incr index
}
set bottom [expr {$y0 - $margin - ($index + 3) / 4 * $row}]
gui::add_label $x0 $bottom "yellow lines: clock leaves from each leaf buffer to its registers" "left center" white 12

# cells, srams, rulers and labels, without routing
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Rulers" visible true

# The viewer draws a selected net by its wires, or from global routing on by its guides, so it is held
# to flight lines, and each leaf shows as a star from its buffer to its registers at every stage.
gui::set_display_controls "Misc/Flywires only" visible true

save_image -area [list [expr {$x0 - $margin}] [expr {$bottom - $row}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
  -width $width $picture
puts "partition_view: $picture written"

# close-up of the tag srams and the leaves round them
if {$sram_picture ne ""} {
  set reach [expr {5 * $dbu}]
  set boxes {}
  set nets {}
  foreach inst $srams {
    if {![string match u_tag_ram* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {![llength $boxes]} {
    error "no tag sram in $odb_file"
  }
  dict for {name net} $leaf_nets {
    set near 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach around $boxes {
        lassign $around xa ya xb yb
        if {$x >= $xa && $x <= $xb && $y >= $ya && $y <= $yb} {
          set near 1
        }
      }
    }
    if {$near} {
      lappend nets $net
    }
  }
  set count [show_leaves $nets]
  puts "partition_view: [llength $nets] clock nets from $count drivers round the tag srams"

  set xs {}
  set ys {}
  foreach around $boxes {
    lassign $around xa ya xb yb
    lappend xs $xa $xb
    lappend ys $ya $yb
  }
  set reach [expr {10 * $dbu}]
  set edge [expr {3 * $dbu}]
  set area [list [expr {max([$die xMin] - $edge, [tcl::mathfunc::min {*}$xs] - $reach) / double($dbu)}] \
    [expr {max([$die yMin] - $edge, [tcl::mathfunc::min {*}$ys] - $reach) / double($dbu)}] \
    [expr {min([$die xMax] + $edge, [tcl::mathfunc::max {*}$xs] + $reach) / double($dbu)}] \
    [expr {min([$die yMax] + $edge, [tcl::mathfunc::max {*}$ys] + $reach) / double($dbu)}]]
  save_image -area $area -width $width $sram_picture
  puts "partition_view: $sram_picture written"
}
