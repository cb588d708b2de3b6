source [file join [file dirname [info script]] common.tcl]

# one corner a session, or every view gets the slow clock-to-output
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $build_dir/3_place.odb
set ::writing_views 1
read_constraints
set_parasitics
estimate_parasitics -placement

write_timing_model -scene $corner -library_name ${design}_place_$corner -cell_name $design $build_dir/${design}_place_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/${design}_place.lef
}
