set input route
set corners {SS FF}
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) dtl_partition setup.tcl]
set_routing_layers -signal M2-M6 -clock M5-M6
set clock_layer M5
source [file join $::env(FLOW_DIR) common eco.tcl]
