set input place
set corners {SS FF}
source [file join $::env(FLOW_DIR) dtl_partition setup.tcl]
source [file join $::env(FLOW_DIR) common chains.tcl]
source [file join $::env(FLOW_DIR) common clock.tcl]
set_routing_layers -signal M2-M6 -clock M5-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* *_SL}
file mkdir $::env(BUILD_DIR)/reports

# scan chains, one for each scan input
set chain_count [llength [get_ports scan_in*]]
set block [ord::get_db_block]
set chain_heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_heads [list $chain [[$block findBTerm "scan_in\[$chain\]"] getNet] core_clk]
}
set chains [stitch_scan_chains $chain_heads]
puts "scan chain lengths: [lmap order $chains {llength $order}]"

# root gate at the clock pin
puts "root gate: [[place_root_gate core_clk] getName]"
detailed_placement

# electrical repair of the chain wiring
estimate_parasitics -placement
repair_design

# clock tree
# Clock wires are estimated on M5, where the trunk is routed, rather than with the kit's
# average clock wire, which has nearly three times the resistance. The tree is built of
# SLVT buffers, which take about 60 ps off the insertion delay and with it a share of the
# variation between launch and capture clocks. The slew aim keeps 5 ps of the 45 ps limit
# for routing.
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set_wire_rc -clock -layer M5
unset_dont_use $clock_buffers
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_SL -max_slew 40 -max_skew 30
set_dont_use $clock_buffers
report_cts -out_file $::env(BUILD_DIR)/reports/cts.tree

# propagated clocks and port budgets from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_tree cts_tree
report_worst_slack -max -digits 1
report_tns -max -digits 1

# setup repair
# Standard and low threshold cells first. SLVT is then opened only to the cells of paths
# that still fail, since a repair of the whole design takes it for every resize.
repair_timing -setup -setup_margin 0
unset_dont_use {*_SL}
set_dont_use {SDFH*_SL ICG*_SL BUF*_SL}
repair_timing -setup -setup_margin 0 -few_cells
set_dont_use {*_SL}

# hold repair
# The SI pins are held in every mode, so the shift paths from QN to SI are repaired here too.
# The delay cells are allowed for this repair alone. The 5 ps of margin is for flat timing
# across the hierarchy, which reads hold inside a partition a few ps worse.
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
