set input eco
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) katherine_dtl setup.tcl]
source [file join $::env(FLOW_DIR) common final.tcl]
