source [file join $::env(FLOW_DIR) katherine_dtl eco_mask_common.tcl]
eco_open $::env(DATABASE) {SS TT FF}
foreach corner {SS TT FF} {
  read_spef -corner $corner $::env(SPEF)
}

# header paths of the decoder
# The head registers take the header word and its checks, head_mask_ok_q the partition term.
# Setup is timed at SS and hold at TT under the slow role's constraints, and hold at FF again
# under the fast corner's own, as sign-off times them.
set groups [list head [get_pins -of_objects [get_cells u_cmd_decode.head_*] -filter "direction == input"] \
  head_mask_ok [get_pins -of_objects [get_cells u_cmd_decode.head_mask_ok_q*] -filter "direction == input"]]
set lines {}
dict for {group pins} $groups {
  lappend lines [format "%-6s %-13s SS setup %7s  TT hold %7s" $::env(LABEL) $group \
    [worst_slack_to $pins SS max] [worst_slack_to $pins TT min]]
}
set ::env(SIGNOFF_ROLE) fast
read_sdc $::env(SDC)
set index 0
dict for {group pins} $groups {
  lset lines $index "[lindex $lines $index]  FF hold, fast constraints [format %7s [worst_slack_to $pins FF min]]"
  incr index
}
set out [open $::env(REPORT) a]
puts $out [join $lines "\n"]
close $out
report_checks -path_delay max -corner SS -to [dict get $groups head_mask_ok] -digits 1 -fields {slew cap fanout}
