# views.tcl sources common.tcl, which defines partition_view, so the eco pipeline's views go in as
# that source returns
proc eco_partition_view {command code result op} {
  if {[file tail [lindex $command end]] ne "common.tcl"} {
    return
  }
  trace remove execution source leave eco_partition_view
  rename ::partition_view ::base_partition_view
  puts "views: kcd_vpipe views from [file dirname $::build_dir]/kcd_vpipe_eco"
  proc ::partition_view {partition suffix} {
    if {$partition eq "kcd_vpipe"} {
      return [file dirname $::build_dir]/kcd_vpipe_eco/kcd_vpipe$suffix
    }
    return [::base_partition_view $partition $suffix]
  }
}
trace add execution source leave eco_partition_view

source [file join [file dirname [info script]] .. lib views.tcl]
