set input cts
set corners {SS FF}
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) katherine_dtl setup.tcl]
source [file join $::env(FLOW_DIR) common scan.tcl]
source [file join $::env(FLOW_DIR) common chains.tcl]
source [file join $::env(FLOW_DIR) common clock.tcl]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* *_SL}
set_wire_rc -clock -layer M6

# layers
# Clock nets are held to M6 and M7, the layers free over the partitions. Signals use M2 to M7,
# and M1 is left to the cell pins.
set_routing_layers -signal M2-M7 -clock M6-M7

# global route
global_route -congestion_report_file $::env(BUILD_DIR)/reports/grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# repair on global routes
# Electrical repair keeps 20% of the slew limit in hand, because detailed routes come out
# longer than global ones on the nets that cross the die. Setup is repaired as
# after the tree, with SLVT only for what still fails, then hold.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10

# test pin trees
# Their upper nets span the die and are longer on global routes than placement
# estimated. They are repaired for slew with the case analysis lifted, as at placement, and
# held again.
puts "test pin buffers released: [release_enable_tree scan_en] [release_enable_tree test_mode]"
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20 -cap_margin 10
read_sdc $::env(SDC)
puts "test pin buffers held: [hold_enable_tree scan_en] [hold_enable_tree test_mode]"

# timing
repair_timing -setup -setup_margin 0
unset_dont_use {*_SL}
set_dont_use {SDFH*_SL ICG*_SL BUF*_SL}
repair_timing -setup -setup_margin 0 -few_cells
set_dont_use {*_SL}
unset_dont_use {HB*xp*_ASAP7*}
repair_timing -hold -hold_margin 5
set_dont_use {*xp*_ASAP7*}
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/grt.congestion.rpt

# clock layers
# The incremental update reroutes the nets of clock buffers that the legalizer moved, and
# gave trunk nets in the strips long runs on M4, outside the clock layers: a fifth of the
# trunk's wire came out on M4. A full route from scratch holds every trunk net to M6 and M7
# again, and the detailed router follows its guides.
global_route -congestion_report_file $::env(BUILD_DIR)/reports/grt.congestion.rpt
estimate_parasitics -global_routing

report_stage grt
report_corners grt
report_clock_tree grt
save_stage grt
puts "scan chains traced: [write_scan_chains [llength [get_ports scan_in*]] grt]"
