source $flow_dir/lib/v7_enclosure.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channel and band edges from the placed partitions
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_right [expr {double([[$block getCoreArea] xMax]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set west_x [expr {double([[[$block findInst u_vpipe0] getBBox] xMin]) / $dbu}]
set east_x [expr {double([[[$block findInst u_vpipe1] getBBox] xMax]) / $dbu}]
set south_y [expr {double([[[$block findInst u_vpipe2] getBBox] yMin]) / $dbu}]
set south_top [expr {double([[[$block findInst u_vpipe2] getBBox] yMax]) / $dbu}]
set north_bottom [expr {double([[[$block findInst u_vpipe0] getBBox] yMin]) / $dbu}]

# The m8 pitch divides the distance from the south band to the middle channel, so that a pair
# of straps runs along each horizontal channel and band and meets the channel's m5 straps
# there. A pair must fit between the core edge and the partitions' halo, where pdngen makes no vias.
set band_middle [expr {($core_y + $south_y - $macro_halo) / 2}]
set channel_middle [expr {($south_top + $north_bottom) / 2}]
set m8_pitch [expr {($channel_middle - $band_middle) / round(($channel_middle - $band_middle) / $strap_pitch)}]
set m8_width 0.8
set m8_spacing 0.6
set m8_offset [expr {$band_middle - $core_y - ($m8_width + $m8_spacing) / 2}]
if {$m8_offset < 0.1} {
  error "pdn: an m8 pair does not fit in the [format %.2f [expr {$south_y - $macro_halo - $core_y}]] um band"
}

# The m5 pitch divides the distance between the west and east bands, so that a pair runs down
# the middle of each, and is close enough that every row segment of a vertical channel meets
# one. Straps stop at the partitions, whose own m5 straps are their supply pins.
set west_middle [expr {($core_x + $west_x - $macro_halo) / 2}]
set east_middle [expr {($east_x + $macro_halo + $core_right) / 2}]
set m5_pitch [expr {($east_middle - $west_middle) / round(($east_middle - $west_middle) / $channel_strap_pitch)}]
set m5_offset [expr {$west_middle - $core_x - (0.12 + 0.072) / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# pdngen's default arrays break the v6 and v8 cut spacing, so stacks through m6 and m7 and the
# m8 to m9 vias get their own cut pitch. The stacks are also split on m6 into single cuts 96 nm
# apart, since a whole array under a 0.8 um strap left m6 pads 756 nm tall, over m6's 640 nm.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -split_cuts {M6 0.096}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Via stacks from the m8 straps down to the partitions' m5 straps. The core's m5 straps reach to
# half the placement halo of the partitions: at the whole halo they ended short of the last row's
# rail, which then had no via (VSS under u_dir).
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -split_cuts {M6 0.096}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

enclose_v7_arrays
