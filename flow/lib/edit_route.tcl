# Detailed route of a routed block after an edit. The router reads wires back from the database
# without their taper, so it holds the pin vias of the clock tree's root nets, which keep to default
# spacing there, to the nets' double spacing and flags them against the rails; without the rule it
# left 377 such spacing violations in the pipeline. Nets that keep their wires therefore lose their
# non-default rule for the route and get it back after it. The router can also stop with DRT-1231 on
# a pin of a net it ripped up; the console text names the pin, so it is kept, that net loses its wires
# too and the route runs again, three times at most.
proc route_edited {drc_file label} {
  global route_iterations
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    set held {}
    foreach net [$block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
        dict set held $net $rule
        $net setNonDefaultRule NULL
      }
    }
    puts "$label: [dict size $held] routed nets keep default rules for the route"
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -droute_end_iter $route_iterations -verbose 1} message]
    set text [utl::teeStringEnd]
    dict for {net rule} $held {
      $net setNonDefaultRule $rule
    }
    if {!$failed} return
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
      error "$label: detailed route failed: $message"
    }
    puts "$label: route attempt $attempt stopped on pins without access, [dict size $nets] nets are routed again: [dict keys $nets]"
    global_route -start_incremental
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
}
