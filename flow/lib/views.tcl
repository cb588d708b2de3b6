source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, the fast view gets the slow clock-to-output.
# The sdc leaves out its driving cell here, which the model would add to every arc.
dict set corner_views typical TT
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::writing_views 1
set ::clock_tree_built 1
read_constraints

write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
if {$corner eq "typical"} {
  write_partition_lef $build_dir/$design.lef
}
