set design kcd_dir
set parameters {}
set keep_modules {}
set macro_masters {fakeram_256x64}
set partitions {}

# synthesis
set synth_vts {LVT RVT SLVT}
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set synth_period 1111

# floorplan
# The outline is the specification's goal at 53% starting utilization, set on the grid of 0.432 um
# tracks and 2.16 um row pairs. Scaled from the estimate instead, it came out 1% larger.
set die {65.664 168.48}
set utilization 0.53
set core_margin 1.08
set macro_halo 2.0
set pin_layers {M4 M5}
set routing_layers {M2 M5}
set tap_distance 25
set strap_pitch 4.32

# scan
set scan_chains 4
set sync_first_stage {*stage1*}

# placement
set place_density 0.62
set hold_margin 10
set repair_utilization 80

# floorplan checks, with each pipeline's slice of a bus on the side that faces it
set max_utilization 0.60
set pin_sides {{miss_* done_* inv_* ack_*} pipeline {clk_core rst_core_n} left {fwd_*} top {*} bottom}
set pipeline_sides {left right left right}
