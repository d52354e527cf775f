set input route
set corners [list $::env(CORNER)]
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) dtl_partition setup.tcl]

read_spef [file join $::env(BUILD_DIR) route.spef]
write_timing_model -library_name dtl_partition_$::env(CORNER) -cell_name dtl_partition \
  [file join $::env(BUILD_DIR) dtl_partition_$::env(CORNER).lib]
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $::env(BUILD_DIR) dtl_partition.lef]
}
