set design kcd
set parameters {}
set keep_modules {}
set macro_masters {}
set partitions {kcd_vpipe kcd_dir}

# synthesis
set synth_vts {LVT RVT SLVT}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set synth_period 1111

# floorplan
set channel 10.0
set edge_gap 4.7
set core_margin 1.08
set macro_halo 1.0
set pin_layers {M6 M7}
set routing_layers {M2 M7}
set tap_distance 25
set strap_pitch 20.0
set channel_strap_pitch 3.024

# scan
set scan_chains 5
set sync_first_stage {*stage1*}
set scan_partition_order {u_vpipe2 u_vpipe0 u_dir u_vpipe1 u_vpipe3}

# placement
set place_density 0.60
set hold_margin 10
set repair_utilization 95

# floorplan checks
set pin_sides {{req*} left {verdict*} right {fill_*} top {*} bottom}
