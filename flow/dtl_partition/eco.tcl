set input route
set corners {SS FF}
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) dtl_partition setup.tcl]
set_routing_layers -signal M2-M6 -clock M5-M6
set clock_layer M5
set eco_setup_margin 10.0
set eco_hold_margin 5.0
set eco_hold_trigger 0.0
source [file join $::env(FLOW_DIR) common eco.tcl]
