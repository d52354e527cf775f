# Via resistance for OpenROAD's extraction
# The kit's technology LEF gives its cut layers no resistance. The layout tool's extraction
# takes them from the kit's parasitic settings (kilohm per cut, set_layer_rc -via), while
# OpenROAD's reads them from the technology's cut layers, where this puts them, in ohms. A cut
# layer that the settings do not name keeps none, and is listed.
proc set_cut_resistances {} {
  set settings [file join $::env(PLATFORM_DIR) setRC.tcl]
  set channel [open $settings]
  set text [read $channel]
  close $channel
  set tech [ord::get_db_tech]
  set set {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via kilohm]} {
      continue
    }
    set layer [$tech findLayer $via]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
      error "the kit's parasitic settings name $via, which is no cut layer of the technology"
    }
    $layer setResistance [expr {$kilohm * 1000.0}]
    dict set set $via [expr {$kilohm * 1000.0}]
  }
  if {![dict size $set]} {
    error "no via resistance read from $settings"
  }
  set missing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && ![dict exists $set [$layer getName]]} {
      lappend missing [$layer getName]
    }
  }
  puts "via resistance (ohm a cut): [dict map {via ohm} $set {format %.1f $ohm}]; none on [join $missing {, }]"
  return $set
}
