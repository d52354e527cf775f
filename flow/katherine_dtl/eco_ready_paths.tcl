source [file join $::env(FLOW_DIR) katherine_dtl eco_mask_common.tcl]
eco_open $::env(DATABASE) {SS TT FF}
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(SPEF)
}

# cmd_ready paths
# The pin is launched by the decoder's ready_q and, from release 1.3, by the reset
# synchronizer's second stage too. Setup is timed at SS and hold at TT under the slow role's
# constraints, and hold at FF again under the fast corner's own, as sign-off times them. The
# assertion of core_rst_n reaches the pin through the synchronizer's clear, under the resets'
# bound: its arrival at the pin and its slack are given at SS.
proc check {from corner delay} {
  with_output_to_variable text {report_checks -path_delay $delay -corner $corner -from $from \
    -to [get_ports cmd_ready] -format end -group_path_count 1 -digits 1}
  if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((VIOLATED|MET)\)} $text -> slack]} {
    return $slack
  }
  return "none"
}

proc arrival {from corner} {
  with_output_to_variable text {report_checks -path_delay max -corner $corner -from $from \
    -to [get_ports cmd_ready] -digits 1}
  if {[regexp {(-?[0-9]+\.[0-9]+)\s+data arrival time} $text -> time]} {
    return $time
  }
  return "none"
}

set starts [list ready_q [get_cells u_cmd_decode.ready_q*] synchronizer [get_cells u_reset_ctrl.u_core_sync.stage_q*1*]]
set lines {}
dict for {name cells} $starts {
  lappend lines [format "%-6s %-12s SS setup %7s  TT hold %7s" $::env(LABEL) $name \
    [check $cells SS max] [check $cells TT min]]
}
lappend lines [format "%-6s %-12s SS arrival at the pin %7s  slack %7s" $::env(LABEL) core_rst_n \
  [arrival [get_ports core_rst_n] SS] [check [get_ports core_rst_n] SS max]]
set ::env(SIGNOFF_ROLE) fast
read_sdc $::env(SDC)
set index 0
dict for {name cells} $starts {
  lset lines $index "[lindex $lines $index]  FF hold, fast constraints [format %7s [check $cells FF min]]"
  incr index
}
set out [open $::env(REPORT) a]
puts $out [join $lines "\n"]
close $out
report_checks -path_delay max -corner SS -from [get_ports core_rst_n] -to [get_ports cmd_ready] -digits 1 \
  -fields {slew cap fanout}
