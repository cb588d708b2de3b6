source $flow_dir/$design/clock_groups.tcl
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# The groups were balanced on global-route parasitics, and single-register regions then came up
# to 85 ps off on extracted ones. Delay buffers are added here on the extracted wires.
balance_groups $clock_balance_passes $clock_balance_window $clock_delay_buffer extracted

# The repeaters and the nets between them were held only against the repairs, which are done. The
# slew repair may size a repeater up, which a held cell refuses (ODB-0368).
unset_dont_touch [get_cells repeat_*]
unset_dont_touch [get_nets repeat_*]
source $flow_dir/lib/slew.tcl
repair_extracted_slew
