# The eco revision of the top: the base top's routed layout, unchanged, with the eco pipeline's
# abstract in place of the base's. The pipeline's abstract differs from the base's in its M5
# obstructions (the eco's routes), and sign-off compares each macro with the abstract that the layout
# was made with, so the top's database is read again from its final DEF with the eco abstract.
foreach lef $::env(ECO_TOP_LEFS) {
  read_lef $lef
}
read_def $::env(BASE_DIR)/6_final.def
set block [ord::get_db_block]
set master [[ord::get_db] findMaster kcd_vpipe]
if {$master eq "NULL" || ![$master isBlock]} {
  error "eco: no kcd_vpipe abstract was read"
}
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kcd_vpipe"} {
    incr count
  }
}
if {$count != 4} {
  error "eco: $count pipelines in the top's DEF, 4 expected"
}
write_db $::env(BUILD_DIR)/6_final.odb
puts "eco: the top's layout with the eco pipeline's abstract in its $count pipeline places"
