# trunk and branches
set trunk_buffer BUFx12_ASAP7_75t_L
# a buffer every 30 um, so that the trunk's delay is mostly cells and follows the partitions' trees
# from corner to corner
set trunk_spacing 30
set branch_buffer BUFx12_ASAP7_75t_L

# top registers, one tree for each stretch of channel or band of this length
set region_spacing 55
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_buffer_distance 60

# partitions and top registers within 10 ps of the latest
set clock_balance_window 10
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_passes 60

# group means tuned toward the partitions' mean a flavour step at a time
set clock_tune_window 5
set clock_tune_fast_guard 25
set clock_tune_passes 12

# own leaves further than this from the partitions' mean are trimmed by flavour
set clock_trim_window 4

# repair after the tree
set clock_setup_margin 10
set clock_hold_margin 10

# The top crosses the partitions on M6 and M7 alone and keeps its M5 off them, and the abstracts
# block M5 only under the partitions' own wires, so M6 keeps its whole capacity there.
set route_adjustment 0.25
set route_layer_adjustments {M6 0.1 M7 0.1}
set route_iterations_global 50

# Without a layer range of their own, the repeated buses took M2 to M5 in the channels, 120 to
# 150 ps a stage at SS, and the requests read -428 ps at global route. Resistance-aware layer
# assignment of the most critical tenth of the nets put them on M6 and M7 (-12 ps).
set route_global_options {-resistance_aware -critical_nets_percentage 10}
set route_setup_margin 5
set route_hold_margin 5
set route_iterations 40
set partition_m5_inset 1.2
# Sign-off read hold 11 to 14 ps worse than the flow on extracted wires at four scan inputs, and an
# output and an input path 4 to 17 ps short, so the last repair keeps a wider margin.
set eco_margin 15
