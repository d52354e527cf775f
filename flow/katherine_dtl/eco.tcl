set input route
set corners {SS FF}
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) katherine_dtl setup.tcl]
set_routing_layers -signal M2-M7 -clock M6-M7
set clock_layer M6
source [file join $::env(FLOW_DIR) common eco.tcl]
