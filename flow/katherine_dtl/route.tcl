set input grt
set corners {SS FF}
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) katherine_dtl setup.tcl]
source [file join $::env(FLOW_DIR) common chains.tcl]
source [file join $::env(FLOW_DIR) common clock.tcl]
set_routing_layers -signal M2-M7 -clock M6-M7

# detailed route
detailed_route -output_drc $::env(BUILD_DIR)/reports/route.drc -verbose 1
check_placement -verbose

# extraction
# The database and DEF are written first, since extraction drops the router's patches.
save_stage route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $::env(BUILD_DIR)/route.spef
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD_DIR)/route.spef
}

report_stage route
report_corners route
report_clock_tree route
puts "scan chains traced: [write_scan_chains [llength [get_ports scan_in*]] route]"

# fast corner as sign-off reads it
# The session times both corners under the slow corner's derates, which put 10% on the
# capture clock of a hold check at FF instead of 5%. Hold is reported once more with the
# fast corner's constraints.
set ::env(SIGNOFF_ROLE) fast
read_sdc $::env(SDC)
report_checks -path_delay min -corner FF -format end -group_path_count 5 -digits 1 \
  > $::env(BUILD_DIR)/reports/route.hold_fast
report_tns -min -digits 1 >> $::env(BUILD_DIR)/reports/route.hold_fast
puts [exec cat $::env(BUILD_DIR)/reports/route.hold_fast]
