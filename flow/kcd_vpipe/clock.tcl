# tree
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 20
set clock_buffer_distance 20

# gated branches within 15 ps of the mean
set clock_gate_window 15
set clock_delay_buffer BUFx4_ASAP7_75t_L

# The srams' inputs need 50 ps of hold and have some 260 ps of setup slack, so their
# clocks are taken one level above the leaves.
set sram_clock_level 1

# repair after the tree
set clock_setup_margin 10
set clock_hold_margin 5

# repair on global-route parasitics, and routing
set route_adjustment 0.25
set route_layer_adjustments {}
set route_iterations_global 100
set route_setup_margin 10
set route_hold_margin 10
set route_iterations 40
set eco_margin 3
