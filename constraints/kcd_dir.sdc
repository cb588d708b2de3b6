set_cmd_units -time ps -capacitance fF

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
set period [dict get {func 1111 shift 10000} $mode]

# clocks
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Scan controls are held only in the sign-off modes, and scan_en only in func. The flow leaves them
# free, so that hold repair also sees the shift paths, and drops only their own setup paths. In the
# shift mode scan_en is left free: its network to every scan flop is then timed, setup and hold, at
# the shift period, with the functional paths, which meet that period with the core period's margin.
if {[info exists ::SIGNOFF_MODE]} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
} else {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the sram views are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# drivers and loads are the top's repeaters. The views for the top are written without the
# driver, which their timing model would otherwise add to every arc.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Minimum input budgets, from the interface specification's section on port budgets: the top's
# fastest path to the pin at FF less the 10 ps that the levels' mean clock arrivals may differ by.
# A top register's clock-to-output at FF is 27 ps or more (SDFHx1 and DFFHQNx1 at the smallest
# load, derated 0.95), which leaves 15 ps; a top input port reaches the pin through its port buffer
# and the wire alone, which leaves 5 ps. Scan and reset inputs keep 0.
set min_from_register 15
set min_from_port 5

# misses and notices leave the pipelines' registers at most 478 ps after the edge
set pipelines [get_ports {miss_valid[*] miss_data[*] done_valid[*] done_index[*]}]
set_input_delay {*}$core -max 550 $pipelines
set_input_delay {*}$core -min $min_from_register $pipelines
set_output_delay {*}$core -max 600 [get_ports {miss_ready[*] done_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {miss_ready[*] done_ready[*]}]

# updates come straight from the south pins, 445 ps plus the short way up from the edge
set_input_delay {*}$core -max 550 [get_ports {upd_valid upd_opcode[*] upd_index[*]}]
set_input_delay {*}$core -min $min_from_port [get_ports {upd_valid upd_opcode[*] upd_index[*]}]
set_output_delay {*}$core -max 550 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# forwarded fills go to the fill arbiter at the north edge
set_output_delay {*}$core -max 600 [get_ports {fwd_valid[*] fwd_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {fwd_valid[*] fwd_data[*]}]
set_input_delay {*}$core -max 500 [get_ports {fwd_ready[*]}]
set_input_delay {*}$core -min $min_from_register [get_ports {fwd_ready[*]}]

# invalidations to the spine registers beside each pipeline, acknowledgments back from them
set_output_delay {*}$core -max 650 [get_ports {inv_valid[*] inv_index[*] inv_way[*] inv_evict[*] inv_txn[*]}]
set_output_delay {*}$core -min 0 [get_ports {inv_valid[*] inv_index[*] inv_way[*] inv_evict[*] inv_txn[*]}]
set_input_delay {*}$core -max 600 [get_ports {ack_valid[*] ack_txn[*]}]
set_input_delay {*}$core -min $min_from_register [get_ports {ack_valid[*] ack_txn[*]}]

# counter events
set_output_delay {*}$core -max 600 [get_ports event_*]
set_output_delay {*}$core -min 0 [get_ports event_*]

# reset and scan
set_input_delay {*}$core -max 500 [get_ports {rst_core_n scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {rst_core_n scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 500 [get_ports scan_out[*]]
set_output_delay {*}$core -min 0 [get_ports scan_out[*]]
