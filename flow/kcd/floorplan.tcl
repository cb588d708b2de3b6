lassign [die_size] width height
lassign [master_size kcd_vpipe] pipe_width pipe_height
lassign [master_size kcd_dir] dir_width dir_height

# Partition origins sit on the 0.048 um pitch of m4 and m5, so that every block pin lies on a
# track of the top. The mirrored row keeps its m5 pins on track because mirroring about x
# moves them only in y.
set step 0.048
set gap [grid_up $channel $step]
set west_x [grid_down [expr {($width - 2 * $pipe_width - $dir_width - 2 * $gap) / 2}] $step]
set dir_x [expr {$west_x + $pipe_width + $gap}]
set east_x [expr {$dir_x + $dir_width + $gap}]
set south_y [grid_down [expr {($height - 2 * $pipe_height - $gap) / 2}] $step]
set north_y [expr {$south_y + $pipe_height + $gap}]
set dir_y [grid_down [expr {($height - $dir_height) / 2}] $step]

# u_vpipe0 and u_vpipe2 face the directory's pipeline 0 and 2 pins on its west edge, u_vpipe1
# and u_vpipe3 those on its east edge, north row above south row
place_partition u_vpipe0 $west_x $north_y R0
place_partition u_vpipe1 $east_x $north_y R0
place_partition u_vpipe2 $west_x $south_y MX
place_partition u_vpipe3 $east_x $south_y MX
place_partition u_dir $dir_x $dir_y R0

# pins spread evenly between two points of one edge, on the tracks of a layer above the partitions
proc edge_pins {pins edge from to layer} {
  lassign [die_size] width height
  set step [expr {($to - $from) / [llength $pins]}]
  if {$step < 0.128} {
    error "floorplan: [llength $pins] pins do not fit between $from and $to um"
  }
  set size [expr {$edge in {bottom top} ? {0.032 0.6} : {0.6 0.032}}]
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

# The far pipelines' buses run straight along the middle channel, so their pins sit next to it,
# and the near pipelines' pins farther out, whose nets reach their own pipeline's inner edge.
# With the far pins outermost, their nets crossed the near pipeline diagonally and the global
# router took some of them twice their length.
set middle [expr {$height / 2}]
set reach [expr {$middle - 1.0}]
edge_pins [ports req1_*] left [expr {$middle + 0.5}] [expr {$middle + $reach / 2}] M6
edge_pins [ports req0_*] left [expr {$middle + $reach / 2}] [expr {$middle + $reach}] M6
edge_pins [ports req3_*] left [expr {$middle - $reach / 2}] [expr {$middle - 0.5}] M6
edge_pins [ports req2_*] left [expr {$middle - $reach}] [expr {$middle - $reach / 2}] M6
edge_pins [ports verdict0_*] right [expr {$middle + 0.5}] [expr {$middle + $reach / 2}] M6
edge_pins [ports verdict1_*] right [expr {$middle + $reach / 2}] [expr {$middle + $reach}] M6
edge_pins [ports verdict2_*] right [expr {$middle - $reach / 2}] [expr {$middle - 0.5}] M6
edge_pins [ports verdict3_*] right [expr {$middle - $reach}] [expr {$middle - $reach / 2}] M6

# Each request ready register is fixed in the west band level with its port, so the port sees
# the register alone. Rows are cut around the partitions first, because tapcell leaves a row
# that holds a placed cell whole, and the register stands clear of the row's endcap.
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 2
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ready_x [expr {[[$block getCoreArea] xMin] + 10 * $site_width}]
foreach inst [$block getInsts] {
  if {![regexp {^req_ready_copy\\?\[(\d)\\?\]} [$inst getName] -> pipe]} continue
  set pin [[$block findBTerm "req${pipe}_ready"] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_y >= [$box yMin] && $pin_y < [$box yMax]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $ready_x [$box yMin]
      $inst setPlacementStatus FIRM
    }
  }
}

# fills above the directory column, where its fill forwards leave
set column_middle [expr {$dir_x + $dir_width / 2}]
edge_pins [ports fill_req_*] top [expr {$column_middle - 55}] [expr {$column_middle - 20}] M7
edge_pins [ports fill_rsp_*] top [expr {$column_middle - 20}] [expr {$column_middle + 55}] M7

# clocks at the middle of the south edge, updates below the directory's update pins,
# the bus, resets and scan east of the clocks
edge_pins [ports clk_core clk_fab] bottom [expr {$column_middle - 0.5}] [expr {$column_middle + 0.5}] M7
edge_pins [ports upd_*] bottom [expr {$dir_x - 6}] [expr {$column_middle - 1.5}] M7
edge_pins [ports rst_core_n rst_fab_n scan_en test_mode scan_in* scan_out* ahb_*] bottom \
  [expr {$column_middle + 1.5}] [expr {$dir_x + $dir_width + 30}] M7
