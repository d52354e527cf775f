set input grt
set corners {SS FF}
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) dtl_partition setup.tcl]
source [file join $::env(FLOW_DIR) common clock.tcl]
set_routing_layers -signal M2-M6 -clock M5-M6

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
