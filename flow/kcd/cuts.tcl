# The technology LEF gives the cut layers no resistance, so an extraction from the database alone
# leaves every via at 0 ohm, while sign-off extracts with the kit's via resistances. The platform's
# setRC.tcl states them (in kohm) for the wire-load estimates only; here they are written into the
# database's cut layers as well, in ohm, before an extraction.
proc set_cut_resistances {} {
  global platform
  set in [open $platform/setRC.tcl]
  set text [read $in]
  close $in
  set cuts [regexp -all -inline -line {^set_layer_rc -via (V\d+) -resistance (\S+)$} $text]
  if {![llength $cuts]} {
    error "cuts: no via resistance in $platform/setRC.tcl"
  }
  set set {}
  foreach {line layer kohm} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    lappend set [format "%s %.1f" $layer [expr {$kohm * 1000.0}]]
  }
  puts "cuts: resistance in ohm per cut [join $set {, }]"
}
