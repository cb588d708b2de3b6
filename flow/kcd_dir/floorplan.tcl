lassign [die_size] width height
lassign $sram_grid x_step y_step
lassign [sram_size fakeram_256x64] bank_width bank_height

# Two facing pairs of banks near the ends of the column, read pins toward the crossbar between them.
# The north pair stands five rows below the edge, because with the banks at the edge the fill pins
# above them could leave only on m5 and global routing overflowed there.
lassign [srams fakeram_256x64] bank0 bank1 bank2 bank3
set west_x [grid_up $core_margin $x_step]
set east_x [grid_down [expr {$width - $core_margin - $bank_width}] $x_step]
set north_y [grid_down [expr {$height - $core_margin - $bank_height - 5 * 2.16}] $y_step]
set south_y [grid_up $core_margin $y_step]
place_sram $bank0 $west_x $north_y MY
place_sram $bank1 $east_x $north_y R0
place_sram $bank2 $west_x $south_y R180
place_sram $bank3 $east_x $south_y MX

# pipeline pins at the middle of the side that faces each pipeline, north row above south row
set middle [expr {$height / 2}]
set span 24.0
proc pipeline_ports {pipe} {
  return [concat \
    [bits miss_valid $pipe 1] [bits miss_ready $pipe 1] [bits miss_data [expr {$pipe * 64}] 64] \
    [bits done_valid $pipe 1] [bits done_ready $pipe 1] [bits done_index [expr {$pipe * 24}] 24] \
    [bits inv_valid $pipe 1] [bits inv_evict $pipe 1] [bits inv_way $pipe 1] [bits inv_index [expr {$pipe * 24}] 24] [bits inv_txn [expr {$pipe * 3}] 3] \
    [bits ack_valid $pipe 1] [bits ack_txn [expr {$pipe * 3}] 3]]
}
place_pin_row [pipeline_ports 0] left [expr {$middle + 1}] [expr {$middle + 1 + $span}] M4
place_pin_row [ports clk_core rst_core_n] left [expr {$middle - 1}] [expr {$middle + 1}] M4
place_pin_row [pipeline_ports 2] left [expr {$middle - 1 - $span}] [expr {$middle - 1}] M4
place_pin_row [pipeline_ports 1] right [expr {$middle + 1}] [expr {$middle + 1 + $span}] M4
place_pin_row [pipeline_ports 3] right [expr {$middle - 1 - $span}] [expr {$middle - 1}] M4

# fills leave north toward the fill arbiter, updates enter from the south
place_pin_row [ports fwd_valid* fwd_ready* fwd_data*] top 1.0 [expr {$width - 1.0}] M5
place_pin_row [ports scan_in* scan_en test_mode upd_valid upd_ready upd_opcode* upd_index* event_* scan_out*] bottom 1.0 [expr {$width - 1.0}] M5
