# The top's finish is the library's, started from the database of the top's ECO stage
# (5_3_fix.odb) in place of the route stage's, and extracted with the kit's via resistances as
# sign-off extracts, so that the top's final parasitics, timing views and hand-off follow them.
source [file join [file dirname [info script]] cuts.tcl]
rename read_db read_db_of_stage
proc read_db {args} {
  set file [lindex $args end]
  if {[file tail $file] ne "5_route.odb"} {
    error "finish: the library's finish reads $file, not 5_route.odb"
  }
  read_db_of_stage {*}[lrange $args 0 end-1] [file join [file dirname $file] 5_3_fix.odb]
  set_cut_resistances
}
source [file join [file dirname [file dirname [info script]]] lib finish.tcl]
