set_wire_rc -clock -layer M5

# the srams leave the tree builder's macro tree and join the register tree once it is built
set sram_clocks [detach_sram_clocks]

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none

attach_to_nearest_leaf $sram_clocks
