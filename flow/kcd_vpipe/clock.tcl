# tree
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 20
set clock_buffer_distance 20

# Gated branches further than half a delay buffer (about 30 ps at SS) from the free tree's mean get
# one. With 5 ps, branches 6 to 12 ps early ended 15 to 25 ps late once routed.
set clock_gate_window 15

# registers this far ahead of their gate's mean move to a leaf net
set clock_stray_window 25

# leaf buffers this far ahead of the free tree's mean are delayed
set clock_leaf_window 15

# leaves and sram clocks further than this from the registers' mean are trimmed by flavour
set clock_trim_window 4

# gated branches and leaves balanced on global-route parasitics
set clock_balance_routed 1

# leaf clock nets wider than this are split
set clock_leaf_span 30
set clock_delay_buffer BUFx4_ASAP7_75t_L

# The srams' clocks hang at the leaf level. One level above, they came 40 ps before the registers,
# which set the tree's spread; their inputs' 50 ps of hold is left to hold repair, within their
# 260 ps of setup slack.
set sram_clock_level 0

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

