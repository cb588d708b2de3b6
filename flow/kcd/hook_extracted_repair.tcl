source $flow_dir/$design/clock_groups.tcl
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# The groups were balanced on global-route parasitics, and single-register regions then came up
# to 85 ps off on extracted ones. Delay buffers are added here on the extracted wires.
balance_groups $clock_balance_passes $clock_balance_window $clock_delay_buffer extracted

source $flow_dir/lib/slew.tcl
repair_extracted_slew
