# Clock pin slews of a level, for the clock slew ECO
# The constraints limit every clock path to 45 ps of slew. The ECO's aim keeps 2 ps of it,
# for the spread between this extraction and the one that judges it.
set clock_slew_limit 45.0
set clock_slew_aim 43.0

# every pin that a clock reaches, with its worst slew over the session's corners, worst first
proc clock_pin_slews {} {
  set slews {}
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]]} {
      lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
  if {![llength $slews]} {
    error "no clock pins found"
  }
  return [lsort -real -decreasing -index 1 $slews]
}

proc report_clock_slews {file when slews} {
  set out [open $file a]
  puts $out "$when: [llength $slews] clock pins, worst"
  foreach entry [lrange $slews 0 9] {
    puts $out [format "  %6.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
  close $out
}

# worst setup and hold slack over the session's corners
proc report_worst_slack_line {file when} {
  set out [open $file a]
  puts $out [format "%-6s setup %.1f ps, hold %.1f ps" $when \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $out
}
