source [file join [file dirname [info script]] clock_common.tcl]
require_env LEVEL CORNER MODE DEF SPEF SDC
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)

read_level $::env(DEF) $::env(SPEF) $corner
read_mode_constraints $::env(SDC) $corner
set unannotated [unannotated_clock_drivers]
if {[llength $unannotated]} {
  error "[llength $unannotated] clock drivers have no parasitics, for example [lindex $unannotated 0]"
}

# clock network
# Every pin that a clock reaches through buffers, inverters and gates, with the clock ports.
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_pins $source
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]]} {
    lappend clock_pins $pin
  }
}

# A register that no clock reaches would drop out of the measurement unseen, unless the
# mode holds its clock pin constant, as idle does behind the gates of the beat input.
set stopped 0
set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]]} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr stopped
    continue
  }
  incr unclocked
  if {$unclocked <= 5} {
    puts "no clock reaches [get_full_name $pin]"
  }
}
if {$unclocked} {
  error "$unclocked register clock pins are reached by no clock in mode $mode"
}
puts "register clock pins held constant in mode $mode: $stopped"

# worst slew
set slews {}
foreach pin $clock_pins {
  lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
}
set slews [lsort -real -decreasing -index 1 $slews]
if {![llength $slews]} {
  error "no clock pins found"
}
puts "worst clock pins of $level at $corner in mode $mode:"
foreach entry [lrange $slews 0 4] {
  puts [format "  %6.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
lassign [lindex $slews 0] worst_pin worst_slew
puts [format "figure clock_slew %s:%s:%s %.1f %d_pins worst_at %s" $level $corner $mode $worst_slew \
  [llength $slews] $worst_pin]
