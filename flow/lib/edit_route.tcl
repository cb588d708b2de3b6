# Nets whose kept wires end on one of their own pins exactly on a gcell edge. The router's first
# iterations route only nets without wires, in worker boxes on the gcell grid, but a worker also
# takes in every pin that a kept wire ends on inside its box. A wire from an earlier route that met
# its pin on a worker's edge, away from the pin's access points, brings the pin into the worker on
# the other side, which holds none of them, and the route stops with DRT-1231.
proc nets_on_gcell_edges {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs {}
  foreach x [$grid getGridX] {
    dict set xs $x 1
  }
  set ys {}
  foreach y [$grid getGridY] {
    dict set ys $y 1
  }
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set shapes {}
    foreach iterm [$net getITerms] {
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }

    # wire points and vias, each with the layers it touches
    $decoder begin $wire
    set layer ""
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
        set layer [[$decoder getLayer] getName]
        continue
      } elseif {$opcode == $::odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set layers [list $layer]
      } elseif {$opcode == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
        set layers [list $layer]
      } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
        set via [expr {$opcode == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set layer [lindex $layers [expr {[lindex $layers 0] eq $layer}]]
      } else {
        continue
      }
      if {![dict exists $xs $x] && ![dict exists $ys $y]} continue
      foreach shape $shapes {
        lassign $shape shape_layer x_min y_min x_max y_max
        if {$shape_layer in $layers && $x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
          dict set found [$net getName] $net
          break
        }
      }
    }
  }
  return $found
}

proc routed_net_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# Detailed route of a routed block after an edit, which keeps the wires of the nets it need not change.
# The router reads wires back without their taper, so it holds the pin vias of the clock tree's root
# nets, which keep default spacing there, to the nets' double spacing and flags them against the
# rails (377 such markers in the pipeline). The nets that keep wires and have a rule are therefore
# chosen once, before the first attempt, and route at default rules. A net whose wires are taken
# away leaves that set, so that it is routed anew with its rule.
proc route_edited {drc_file label} {
  global route_iterations
  set block [ord::get_db_block]

  # wires that would stop the route
  set edge_nets [nets_on_gcell_edges]
  dict for {name net} $edge_nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "$label: [dict size $edge_nets] nets meet a pin on a gcell edge and are routed again: [dict keys $edge_nets]"

  # nets held at default rules
  set held {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
      dict set held $net $rule
    }
  }
  puts "$label: [dict size $held] routed nets keep default rules for every attempt"

  for {set attempt 1} {1} {incr attempt} {
    set routed [routed_net_count]
    dict for {net rule} $held {
      $net setNonDefaultRule NULL
    }
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -verbose 1} message]
    set text [utl::teeStringEnd]
    dict for {net rule} $held {
      $net setNonDefaultRule $rule
    }
    if {!$failed} return

    # If the stop took wires with it, another attempt would route the whole block, the held nets
    # without their rules, so the stage stops.
    set left [routed_net_count]
    puts "$label: route attempt $attempt stopped, $left of $routed routed nets keep wires: $message"
    if {$left < $routed} {
      error "$label: detailed route attempt $attempt failed and took the wires of [expr {$routed - $left}] nets with it;\
        the edits are not routed"
    }

    set nets {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} "$text\n$message"] {
      set split [string last / $pin]
      set name [string range $pin 0 [expr {$split - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    if {$attempt == 3 || ![dict size $nets]} {
      error "$label: detailed route failed after $attempt attempts: $message"
    }

    # Their guides stand. An incremental global route after a failed detailed route in the same
    # session destroys every wire of the block (all 24,685 in the pipeline), so none is run here.
    puts "$label: [dict size $nets] nets without access at a pin are routed again: [dict keys $nets]"
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict unset held $net
    }
  }
}
