source [file join $::env(FLOW_DIR) katherine_dtl eco_mask_common.tcl]
source [file join $::env(FLOW_DIR) katherine_dtl eco_mask_budgets.tcl]
source [file join $::env(FLOW_DIR) common clock.tcl]

# hold at the typical corner
# Sign-off times hold at TT under the slow role's constraints, with 10% on the capture clock,
# and the route step repairs hold at FF under the fast corner's own, with 5%. The change's
# command paths start at cmd_data, whose budget follows the mean clock arrival, and end at
# registers that the tree reaches late, so that a few of them meet FF and miss TT. This step
# opens the routed database at SS and TT alone, repairs hold at TT on the nets of the change
# with the slow role's constraints, and keeps the setup margin at SS under the flat chip's
# budgets. New cells are legalized among the locked released ones, and their nets are routed
# again.
eco_open $::env(BUILD_DIR)/eco_route.odb {SS TT}
eco_begin hold
define_process_corner -ext_model_index 0 X
foreach corner {SS TT} {
  read_spef -corner $corner $::env(BUILD_DIR)/eco_route.spef
}
report_paths hold before

global_route -start_incremental
set held [hold_released]
set held_nets [hold_untouched_nets]
eco_repair_budgets TT
unset_dont_use {HB*xp*_ASAP7*}
repair_timing -hold -hold_margin 1 -setup_margin 10
set_dont_use {*xp*_ASAP7*}
read_sdc $::env(SDC)
release_held [concat $held $held_nets]
puts "repair cells: [mark_new_cells]"
legalize_new_cells
route_touched 1
check_placement -verbose

# The database is written before extraction, since extraction drops the router's patches.
save_stage eco_hold
extract hold
report_paths hold after
eco_report hold
report_clock_tree eco_hold
puts "scan chains traced: [write_scan_chains [llength [get_ports scan_in*]] eco_hold]"
