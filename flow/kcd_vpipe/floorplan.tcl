lassign [die_size] width height
lassign $sram_grid x_step y_step
lassign [sram_size fakeram_256x128] context_width context_height
lassign [sram_size fakeram7_256x32] tag_width tag_height

# The srams stand against the side edges with their pins inward, so the middle of the block holds logic
# only. With the context srams 24 um apart in the middle, 489 nets had to cross the west one and global
# routing overflowed over it.
lassign [srams fakeram_256x128] context0 context1
set context_y [grid_down [expr {$height - 2.0 - $context_height}] $y_step]
set context0_x [grid_up $core_margin $x_step]
set context1_x [grid_down [expr {$width - $core_margin - $context_width}] $x_step]
place_sram $context0 $context0_x $context_y MY
place_sram $context1 $context1_x $context_y R0

# The tag srams stand back to back against the north edge, 10 um inside the east context sram. The
# east one faces the context sram's pins across the channel, the west one faces the lookup logic in the
# middle, and their read data leaves at the south end, towards the context srams' read pins and the
# way mux, while their address and control pins line up at the north end with the context srams' own.
# In the south band 10 um inside the context srams, registers in the strip behind each tag sram were
# clocked from its other side round its end, and set the late end of the tree (317 ps at SS). Here
# nothing stands behind them, the north end is closed by the core edge, and the pair with its halos
# (24.7 um) is wider than a leaf cluster (20 um). In the middle of the north edge the pair cut the
# lookup logic in two, and global routing read -251 ps at SS against -29 ps.
set tag_gap 10.0
set core_top [expr {$height - $core_margin}]
lassign [srams fakeram7_256x32] tag0 tag1
set tag_y [grid_down [expr {$core_top - $tag_height}] $y_step]
set tag1_x [grid_down [expr {$context1_x - $tag_gap - $tag_width}] $x_step]
set tag0_x [grid_down [expr {$tag1_x - 2 * $macro_halo - $tag_width}] $x_step]
place_sram $tag0 $tag0_x $tag_y R0
place_sram $tag1 $tag1_x $tag_y MY

# The tag write-enable module is held beside the west tag sram's write-enable pin, in front of its
# pins. The pin lies 1.6 um below the sram's top, so the eco room lies right below the module.
set write_enable_right [expr {$tag0_x - $macro_halo - 1.0}]
set write_enable_y [expr {$tag_y + 40.38}]
fence tag_write_enable u_tag_we/* [list [expr {$write_enable_right - 6}] [expr {$write_enable_y - 3}] $write_enable_right [expr {$write_enable_y + 1}]]
create_blockage -region [list [expr {$write_enable_right - 5.4}] [expr {$write_enable_y - 8.5}] $write_enable_right [expr {$write_enable_y - 3.5}]] -max_density 50

# pins on the inner edge: requests west, verdicts east, the directory's interfaces in the middle
set middle [expr {$width / 2}]
place_pin_row [ports scan_in*] bottom 0.5 [expr {0.02 * $width}] M5
place_pin_row [ports req_valid req_data* req_ready] bottom [expr {0.02 * $width}] [expr {0.34 * $width}] M5
place_pin_row [ports miss_valid miss_ready miss_data* done_valid done_ready done_index* ack_valid ack_txn* event_*] \
  bottom [expr {0.35 * $width}] [expr {$middle - 1}] M5
place_pin_row [ports clk_core] bottom [expr {$middle - 0.5}] [expr {$middle + 0.5}] M5
place_pin_row [ports rst_core_n scan_en test_mode inv_valid inv_evict inv_way inv_index* inv_txn* ret_valid ret_data*] \
  bottom [expr {$middle + 1}] [expr {0.76 * $width}] M5
place_pin_row [ports verdict_valid verdict_data*] bottom [expr {0.77 * $width}] [expr {0.98 * $width}] M5
place_pin_row [ports scan_out*] bottom [expr {0.98 * $width}] [expr {$width - 0.5}] M5
