set input route
set corners [list $::env(CORNER)]
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) dtl_partition setup.tcl]

read_spef [file join $::env(BUILD_DIR) route.spef]
write_timing_model -library_name dtl_partition_$::env(CORNER) -cell_name dtl_partition \
  [file join $::env(BUILD_DIR) dtl_partition_$::env(CORNER).lib]
# The abstract keeps the partition's own shapes within 1 um of its edges and closes the rest
# of M1 to M6. A block closed to its edges left the top no way to its pins but from M6 above,
# through the partition's own metal (over 2,000 router markers along the north and south
# edges).
if {$::env(CORNER) eq "SS"} {
  write_abstract_lef -edge_detail 1.0 [file join $::env(BUILD_DIR) dtl_partition.lef]
}
