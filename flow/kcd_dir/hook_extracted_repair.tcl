# A placement buffer with 84 loads reached 0.342 ns at FF on the extracted wires of the directory at
# its outline, over the 0.32 ns limit, after the repair on estimates had passed it.
source $flow_dir/lib/slew.tcl
repair_extracted_slew
