# Slew misses on extracted wires. repair_design reads wire-load estimates on a routed block
# (EST-0027), so each driver of a pin over the limit is sized up, or a buffer is put midway to the
# net's loads where no larger size exists.

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 3
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# the next size of a driver's own family, never one of the repairs' dont-use cells: this repair
# sized the top's lockup latches from DLLx1 to DLLx2 in release 1.0
proc larger_master {master} {
  if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(\w+)$} [$master getName] -> family size suffix vt]} {
    return ""
  }
  set best ""
  set best_size 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${family}x(\\d+)${suffix}_ASAP7_75t_${vt}\$" [$candidate getName] -> other]
          && $other > $size && $other < $best_size && ![dont_use [$candidate getName]]} {
        set best $candidate
        set best_size $other
      }
    }
  }
  return $best
}

proc repair_extracted_slew {} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set resized 0
  set buffered 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set pins [slew_violators]
    puts "route: [llength $pins] pins over the slew limit on extracted parasitics, pass $pass"
    if {![llength $pins]} break
    set drivers {}
    foreach name $pins {
      set net [get_nets -of_objects [get_pins $name]]
      dict set drivers [get_full_name $net] 1
    }
    foreach name [dict keys $drivers] {
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
        set larger [larger_master [[$driver getInst] getMaster]]
        if {$larger ne ""} {
          replace_cell [[$driver getInst] getName] [$larger getName]
          incr resized
          continue
        }
      }
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {![llength $loads]} continue
      set xs {}
      set ys {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
      } else {
        lassign [[lindex [$net getBTerms] 0] getFirstPinLocation] found x y
      }
      set load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      set mean_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
      set mean_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $load_pins \
        -location [list [expr {($x + $mean_x) / 2.0 / $dbu}] [expr {($y + $mean_y) / 2.0 / $dbu}]] \
        -buffer_name slewbuf_$buffered -net_name slewbuf_net_$buffered
      incr buffered
    }
  }
  puts "route: $resized drivers sized up, $buffered buffers added for slew on extracted parasitics"
}
