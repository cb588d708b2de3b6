source $flow_dir/lib/v7_enclosure.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {![llength $partitions]} {
  # m1 and m2 rails under m5 straps, which are the block's supply pins
  define_pdn_grid -name core -voltage_domains CORE -pins M5
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}

  # the m5 straps cross the srams' m4 supply stripes
  define_pdn_grid -name srams -voltage_domains CORE -macro -cells $macro_masters -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
  add_pdn_connect -grid srams -layers {M4 M5}
} else {
  # channel rails under m5 straps, which stop at the partitions, and an m8 and m9 mesh over everything
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 2.16
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # via stacks from m8 down to the partitions' m5 straps
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
  add_pdn_connect -grid partitions -layers {M5 M8}
}

pdngen

if {[llength $partitions]} {
  enclose_v7_arrays
}
