set input place
set corners {SS FF}
source [file join $::env(FLOW_DIR) katherine_dtl setup.tcl]
source [file join $::env(FLOW_DIR) common chains.tcl]
source [file join $::env(FLOW_DIR) common clock.tcl]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* *_SL}
file mkdir $::env(BUILD_DIR)/reports

# layers
# Clock nets take M6 and M7, the only layers free over the partitions, so the trunk reaches
# each partition's clock pin from above.
set_routing_layers -signal M2-M7 -clock M6-M7

# scan chains
# Chain n follows the last scan output of partition n, through whose eight chains the RTL
# threads it, and takes its share of the top's core_clk flops. The chains left over hold
# the rd_clk flops.
set chain_count [llength [get_ports scan_in*]]
set block [ord::get_db_block]
set chain_heads {}
foreach inst [instances_of dtl_partition] {
  regexp {part\[?([0-9]+)} [string map {\\ ""} [$inst getName]] -> part
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[string match scan_out* [[$iterm getMTerm] getName]]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  set iterm [$inst findITerm [lindex [lsort -dictionary $pins] end]]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_tail"]
    $iterm connect $net
  }
  dict set partition_tail $part $net
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[dict exists $partition_tail $chain]} {
    lappend chain_heads [list $chain [dict get $partition_tail $chain] core_clk]
  } else {
    lappend chain_heads [list $chain [[$block findBTerm "scan_in\[$chain\]"] getNet] rd_clk]
  }
}
set chains [stitch_scan_chains $chain_heads]
puts "scan chain lengths: [lmap order $chains {llength $order}]"
estimate_parasitics -placement
repair_design

# clock trees
# The partitions' clock pins are sinks with the insertion delay of their timing views, so
# the tree delays the top's own registers to the partitions' registers. Wires are estimated
# on M6, where the trunk runs, and the buffers are SLVT as in the partition. The slew aim
# keeps 9 ps of the 45 ps limit for routing, because the top's trunk wires are longer than
# the partition's and one rd_clk buffer input reached 46.3 ps at an aim of 40.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set_wire_rc -clock -layer M6
unset_dont_use $clock_buffers
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_slew 36 -max_skew 40
set_dont_use $clock_buffers
report_cts -out_file $::env(BUILD_DIR)/reports/cts.tree

# propagated clocks and port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_tree cts_tree
report_worst_slack -max -digits 1
report_tns -max -digits 1

# setup repair, SLVT only for what still fails
repair_timing -setup -setup_margin 0
unset_dont_use {*_SL}
set_dont_use {SDFH*_SL ICG*_SL BUF*_SL}
repair_timing -setup -setup_margin 0 -few_cells
set_dont_use {*_SL}

# hold repair
# The margin is the partition's, for flat timing across the hierarchy.
unset_dont_use {HB*xp*_ASAP7*}
repair_timing -hold -hold_margin 5
set_dont_use {*xp*_ASAP7*}

# legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts
report_corners cts
report_clock_tree cts
save_stage cts
puts "scan chains traced: [write_scan_chains $chain_count cts]"
