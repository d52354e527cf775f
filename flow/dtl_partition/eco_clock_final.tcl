# Release 1.4: the partition's clock slew ECO held to its aim, then fill and the hand-off
# files, as at the released partition
# The clock pins are timed on OpenROAD's extraction of the ECO's wiring (SPEF_IN), as sign-off
# extracts it, and the stage stops if any is over the aim.
set input eco_clock
set corners {SS FF}
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) dtl_partition setup.tcl]
source [file join $::env(FLOW_DIR) common clock_slews.tcl]
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_IN)
}
set slews [clock_pin_slews]
report_clock_slews $::env(BUILD_DIR)/reports/eco_clock.slews after $slews
report_worst_slack_line $::env(BUILD_DIR)/reports/eco_clock.slack after
puts [exec cat $::env(BUILD_DIR)/reports/eco_clock.slews]
puts [exec cat $::env(BUILD_DIR)/reports/eco_clock.slack]
lassign [lindex $slews 0] worst_pin worst
if {$worst > $clock_slew_aim} {
  error [format "worst clock slew after the ECO is %.1f ps at %s, over the aim of %.1f ps" $worst $worst_pin \
    $clock_slew_aim]
}
source [file join $::env(FLOW_DIR) common final.tcl]
