set_cmd_units -time ps -capacitance fF

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
set core_period [dict get {func 1111 shift 10000} $mode]
set fabric_period [dict get {func 2000 shift 10000} $mode]

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fabric_period [get_ports clk_fab]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]

# The clocks are asynchronous. Their crossings (reset status, counter handshake and held word)
# pass through synchronizers, so they keep a bound of one core period instead of a setup check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Scan controls are held only in the sign-off modes. The flow leaves scan_en free, so that hold
# repair also sees the shift paths, and drops only its own setup paths, which no sign-off mode
# times either. It holds test_mode low, because the reset synchronizers' test bypass would
# otherwise time the reset pin to every register at the core period, a path that only the
# shift mode's 10 ns period has, and whose hold is false.
# In the shift mode scan_en is left free: its network to every scan flop is then timed, setup and
# hold, at the shift period, with the functional paths, which meet that period with the core
# period's margin.
if {[info exists ::SIGNOFF_MODE]} {
  if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
  }
  set_case_analysis [expr {$mode eq "shift"}] [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports test_mode]
  set_false_path -setup -from [get_ports scan_en]
}

# Two partition outputs are constant: verdict status codes stop at 5, and FILLS = 11 leaves the top
# slot bit of a miss at 0. The partitions' timing views carry no constant, so state them here.
set_case_analysis 0 [get_pins {u_vpipe*/verdict_data[19] u_vpipe*/miss_data[36]}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads are the NIC's repeaters. The views are written without the driver, which their
# timing model would otherwise add to every arc.
if {![info exists ::writing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 8 [get_ports verdict*]

# The partitions' timing views carry no transition limit on their pins, so the flow left a 470 um
# request net to a far pipeline unbuffered (1.47 ns at the pin). The library's limit is stated here.
set_max_transition 320 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fab]

# requests from the parser at the west edge
set requests [get_ports {req*_valid req*_data[*]}]
set_input_delay {*}$core -max 445 $requests
set_input_delay {*}$core -min 0 $requests
set_output_delay {*}$core -max 445 [get_ports req*_ready]
set_output_delay {*}$core -min 0 [get_ports req*_ready]

# verdicts to the dma engine beyond the east channel
set_output_delay {*}$core -max 555 [get_ports verdict*]
set_output_delay {*}$core -min 0 [get_ports verdict*]

# fills at the north edge
set_output_delay {*}$core -max 500 [get_ports {fill_req_valid fill_req_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {fill_req_valid fill_req_data[*]}]
set_input_delay {*}$core -max 500 [get_ports {fill_req_ready fill_rsp_valid fill_rsp_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_req_ready fill_rsp_valid fill_rsp_data[*]}]

# context updates from the command processor
set_input_delay {*}$core -max 445 [get_ports {upd_valid upd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$core -max 445 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# ahb-lite on the fabric clock
set_input_delay {*}$fabric -max 1000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 1000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# The resets are asynchronous and reach only their synchronizers, so they keep a bound of one
# period of their own clock instead of a setup check. The input delay only names their clock.
set_input_delay {*}$core 0 [get_ports rst_core_n]
set_input_delay {*}$fabric 0 [get_ports rst_fab_n]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports rst_fab_n]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# scan: four core chains and one fabric chain
set_input_delay {*}$core -max 500 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$fabric -max 500 [get_ports scan_in[4]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[4]]
set_output_delay {*}$fabric -max 500 [get_ports scan_out[4]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[4]]
