set flow_dir [file normalize [file dirname [file dirname [info script]]]]
set root [file dirname $flow_dir]
set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
source $flow_dir/$block_name/setup.tcl
file mkdir $build_dir/reports

set corner_views {slow SS fast FF}
set vts {LVT RVT SLVT}

proc liberty_files {view} {
  global lib_dir vts macro_masters partitions
  set files {}
  foreach vt $vts {
    foreach name [list AO_${vt}_${view}_nldm_211120 INVBUF_${vt}_${view}_nldm_220122 \
                       OA_${vt}_${view}_nldm_211120 SIMPLE_${vt}_${view}_nldm_211120 SEQ_${vt}_${view}_nldm_220123] {
      lappend files $lib_dir/asap7sc7p5t_$name.lib
    }
  }
  # the sram views are typical only, derated in the sdc, and renamed for the fast corner
  foreach master $macro_masters {
    lappend files $lib_dir/$master[expr {$view eq "FF" ? "_fast" : ""}].lib
  }
  foreach partition $partitions {
    lappend files [partition_view $partition _[dict get {SS slow TT typical FF fast} $view].lib]
  }
  return $files
}

proc read_libraries {{corners {}}} {
  global corner_views platform
  source $platform/liberty_suppressions.tcl
  if {![llength $corners]} {
    set corners [dict keys $corner_views]
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [liberty_files [dict get $corner_views $corner]] {
      read_liberty -corner $corner $file
    }
  }
}

# a hardened partition's views, written from its final database
proc partition_view {partition suffix} {
  global build_dir
  return [file dirname $build_dir]/$partition/$partition$suffix
}

# M1 to M4 are blocked whole, M5 only by the block's own signal wires. The global router halves
# M6 above every macro obstruction on M5 that spans two gcells each way, and the top crosses the
# partitions on M6 and M7 alone. The top keeps its own M5 off the partitions with a blockage.
proc write_partition_lef {file} {
  set bloated [file rootname $file]_bloated.lef
  set exact [file rootname $file]_exact.lef
  write_abstract_lef -bloat_occupied_layers $bloated
  write_abstract_lef -bloat_factor 0 $exact

  # the exact view repeats the supply straps as obstructions
  set supply {}
  set m5_rects {}
  set section ""
  set layer ""
  set in [open $exact]
  while {[gets $in line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set section [expr {$pin in {VDD VSS} ? "supply" : "pin"}]
    } elseif {$line eq "  OBS"} {
      set section obstruction
    } elseif {[regexp {LAYER (\S+) ;} $line -> layer]} {
      continue
    } elseif {[regexp {RECT [^;]*;} $line rect]} {
      if {$section eq "supply"} {
        dict set supply $rect 1
      } elseif {$section eq "obstruction" && $layer eq "M5" && ![dict exists $supply $rect]} {
        lappend m5_rects "     $rect"
      }
    }
  }
  close $in

  set in [open $bloated]
  set text [read $in]
  close $in
  if {![regsub {\n    LAYER M5 ;\n     RECT [^\n]*} $text "" text]} {
    error "abstract: no M5 obstruction in $bloated"
  }
  if {[llength $m5_rects]} {
    regsub {\n  END\nEND } $text "\n    LAYER M5 ;\n[join $m5_rects \n]\n  END\nEND " text
  }
  set out [open $file w]
  puts -nonewline $out $text
  close $out
  file delete $bloated $exact
  puts "abstract: M1 to M4 blocked whole, [llength $m5_rects] M5 obstructions"
}

proc read_physical {} {
  global platform vts macro_masters partitions
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
  foreach partition $partitions {
    read_lef [partition_view $partition .lef]
  }
}

# sdc names that match nothing fail the stage
proc read_constraints {} {
  global root block_name build_dir
  set sdc $root/constraints/$block_name.sdc
  set log $build_dir/reports/sdc_read.log
  sta::redirect_file_begin $log
  set failed [catch {source $sdc} message]
  sta::redirect_file_end
  set text [exec cat $log]
  puts -nonewline $text
  if {$failed} {
    error "constraints: $message"
  }
  if {[regexp -line {^\[WARNING .*$} $text line]} {
    error "constraints: $line"
  }
}

proc set_parasitics {} {
  global platform routing_layers
  source $platform/setRC.tcl
  set_routing_layers -signal [join $routing_layers -] -clock M4-[lindex $routing_layers 1]
}

set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFL* ASYNC_* DHL* DLL* *DC_ASAP7*}
proc set_repair_cells {} {
  set_dont_use $::repair_dont_use
}

proc dont_use {name} {
  foreach pattern $::repair_dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# a level's own steps at a named point of a stage, from hook_NAME.tcl beside its setup
proc run_hook {name} {
  global flow_dir design
  set file $flow_dir/$design/hook_$name.tcl
  if {[file exists $file]} {
    puts "hook: $name"
    uplevel #0 [list source $file]
  }
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
  read_constraints
  set_parasitics
  set_repair_cells
}

proc save_stage {name} {
  global build_dir
  global_connect
  write_db $build_dir/$name.odb
}

# slack figures per corner, area and cell mix, all to one file per stage
proc report_stage {stage} {
  global build_dir
  set file $build_dir/reports/$stage.rpt
  sta::redirect_file_begin $file
  puts "== worst setup paths (slow)"
  report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1
  puts "== worst register to register paths (slow)"
  report_checks -path_delay max -scenes slow -from [all_registers] -to [all_registers] -group_path_count 5 \
    -fields {fanout} -digits 1
  puts "== worst hold paths (fast)"
  report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
  puts "== design"
  report_design_area
  report_cell_usage
  sta::redirect_file_end
  set summary "[cell_summary] [slack_summary]"
  set out [open $file a]
  puts $out $summary
  close $out
  puts "$stage: $summary"
}

proc slack_summary {} {
  set figures {}
  foreach corner {slow fast} {
    lappend figures [format "%s wns %.1f tns %.1f hold %.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  return [join $figures ", "]
}

proc cell_summary {} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set flops 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    set area [expr {$area + $size}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[regexp {^(DFF|SDF)} [$master getName]]} { incr flops }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {$core_area > 0 ? ($area + $macro_area) / $core_area : 0}]
  return [format "cells %d flops %d slvt %.1f%% std_area %.1f macro_area %.1f utilization %.1f%%" \
    $cells $flops [expr {100.0 * $slvt / max($cells, 1)}] $area $macro_area [expr {100 * $utilization}]]
}

# instances of one sram master, in name order
proc srams {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# srams sit with x on the site and m5 grid and y on the row and m4 grid, so their pins meet m4 tracks
set sram_grid {0.432 2.16}

proc grid_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc grid_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc place_sram {inst x y orientation} {
  global sram_grid
  lassign $sram_grid x_step y_step
  if {abs($x - [grid_down $x $x_step]) > 1e-6 || abs($y - [grid_down $y $y_step]) > 1e-6} {
    error "floorplan: [$inst getName] at $x $y is off the sram grid"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc place_partition {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

proc master_size {master} {
  return [sram_size $master]
}

proc sram_size {master} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

proc die_size {} {
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  return [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
}

# port bits matching the patterns, each pattern's bits in index order
proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach port [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$port getName]]} {
        lappend matched [$port getName]
      }
    }
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# pins spread evenly between two points of one edge
proc place_pin_row {pins edge from to layer} {
  lassign [die_size] width height
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  if {$step < 0.096} {
    error "floorplan: [llength $pins] pins do not fit between $from and $to um"
  }
  set size [expr {$edge in {bottom top} ? {0.024 0.6} : {0.6 0.024}}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      bottom { set location [list $along 0] }
      top { set location [list $along $height] }
      left { set location [list 0 $along] }
      right { set location [list $width $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# one field of a flattened bus, such as the bits of one pipeline's port
proc bits {name first count} {
  set names {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend names "$name\[$index\]"
  }
  return $names
}

# an exclusive region that holds the matching instances
proc fence {name pattern box} {
  set block [ord::get_db_block]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {int(round($value * $dbu))}}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "floorplan: no instance matches $pattern"
  }
}
