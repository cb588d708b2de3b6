# A placement buffer with 53 loads reached 0.323 ns at FF on the extracted wires, over the 0.32 ns
# limit, after the repair on estimates had passed it.
source $flow_dir/lib/slew.tcl
repair_extracted_slew
