# Repairs the last timing misses of a routed level on its extracted wiring: new and resized
# cells are legalized in place, only the nets that they touch are routed again, and the rest
# of the routing stays as it was. A level without misses is saved unchanged.
source [file join $::env(FLOW_DIR) common chains.tcl]
source [file join $::env(FLOW_DIR) common clock.tcl]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* *_SL}
set_wire_rc -clock -layer $clock_layer

# parasitics of the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $::env(BUILD_DIR)/eco_input.spef
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD_DIR)/eco_input.spef
}

# repair budgets
# A level's script may define eco_repair_budgets, which tightens constraints for the repairs
# alone; the constraints as written are read again before the stage's reports.
set tightened [llength [info procs eco_repair_budgets]]
if {$tightened} {
  eco_repair_budgets
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "before repair: setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# margins
# Each level's script sets the setup margin, the hold margin and the hold slack below which
# the stage repairs. The setup margin covers at least the port budgets, which follow the mean
# clock arrival and move by up to 7 ps between a session of two corners and the slow corner
# alone.
foreach name {eco_setup_margin eco_hold_margin eco_hold_trigger} {
  if {![info exists $name]} {
    error "the level's ECO script sets no $name"
  }
}
puts "margins: setup $eco_setup_margin ps, hold $eco_hold_margin ps, repair below $eco_hold_trigger ps of hold"
if {$setup_before < $eco_setup_margin || $hold_before < $eco_hold_trigger} {
  # cells, as in the earlier stages: SLVT only for what still fails, delay cells for hold
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_dont_use {*_SL}
  set_dont_use {SDFH*_SL ICG*_SL BUF*_SL}
  repair_timing -setup -setup_margin $eco_setup_margin -few_cells
  set_dont_use {*_SL}
  unset_dont_use {HB*xp*_ASAP7*}
  repair_timing -hold -hold_margin $eco_hold_margin
  set_dont_use {*xp*_ASAP7*}
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD_DIR)/reports/eco.drc -verbose 1
} else {
  file copy -force $::env(BUILD_DIR)/reports/route.drc $::env(BUILD_DIR)/reports/eco.drc
}
if {$tightened} {
  read_sdc $::env(SDC)
}
save_stage eco

# timing on the new wiring
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $::env(BUILD_DIR)/eco.spef
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD_DIR)/eco.spef
}
report_stage eco
report_corners eco
report_clock_tree eco
puts "scan chains traced: [write_scan_chains [llength [get_ports scan_in*]] eco]"

# fast corner as sign-off reads it, with the fast corner's own constraints
set ::env(SIGNOFF_ROLE) fast
read_sdc $::env(SDC)
report_checks -path_delay min -corner FF -format end -group_path_count 5 -digits 1 \
  > $::env(BUILD_DIR)/reports/eco.hold_fast
report_tns -min -digits 1 >> $::env(BUILD_DIR)/reports/eco.hold_fast
puts [exec cat $::env(BUILD_DIR)/reports/eco.hold_fast]
