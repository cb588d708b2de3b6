# The kit's M8_M7 rule generates V7 arrays with no M7 enclosure, which leaves the end cuts of each
# column with none on any side (V7.M7.EN.1 wants 11 nm on two opposite sides). M7 runs vertically,
# so every generated V7 array gets 11 nm of M7 above and below it. Run after pdngen.
proc enclose_v7_arrays {} {
  set block [ord::get_db_block]
  set enclosure [expr {round(0.011 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set vias 0
  foreach via [$block getVias] {
    if {![$via hasParams]} {
      continue
    }
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne "M7" || [[$params getTopLayer] getName] ne "M8"} {
      continue
    }
    if {[$params getYBottomEnclosure] < $enclosure} {
      $params setYBottomEnclosure $enclosure
      $via setViaParams $params
    }
    incr vias
  }
  if {!$vias} {
    error "pdn: no generated M7 to M8 via to enclose"
  }
  puts "pdn: $vias generated M7 to M8 vias with $enclosure dbu of M7 enclosure above and below"
}
