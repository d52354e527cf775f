source [file join $::env(FLOW_DIR) katherine_dtl eco_mask_common.tcl]
source [file join $::env(FLOW_DIR) common clock.tcl]
source [file join $::env(FLOW_DIR) katherine_dtl eco_mask_budgets.tcl]
eco_open $::env(BUILD_DIR)/eco_scan.odb
eco_begin route
set block [ord::get_db_block]
estimate_parasitics -placement
report_paths route before

# released drivers that the change loads
# Repair keeps every released cell in its place and size, so a released net that gains sinks
# of the change slows its released paths by the new wire, and the command paths from cmd_data
# have no room for that under the flat chip's budgets. Where a released sink of such a net has
# less setup slack than the margin, the new sinks move behind one buffer beside the released
# driver, and the released paths see one pin in place of the new wire.
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  regsub -all {([][])} $name {\\\1} pattern
  return [get_pins $pattern]
}

proc isolate_new_sinks {margin cell} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set isolated 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver ""
    set new {}
    set released {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[eco_added [$iterm getInst]]} {
        lappend new [sta_pin $iterm]
      } elseif {[$iterm isInputSignal]} {
        lappend released $iterm
      }
    }
    if {$driver eq "" || [eco_added [$driver getInst]] || ![llength $new] || ![llength $released]} {
      continue
    }
    set worst ""
    foreach iterm $released {
      set slack [get_property [sta_pin $iterm] slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst eq "" || $worst >= $margin} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins $new -location [list [expr {double($x) / $micron}] \
      [expr {double($y) / $micron}]] -buffer_name eco_isolate -net_name eco_isolate
    puts [format "isolated %d new sinks of %s from its released sinks at %.1f ps" [llength $new] [$net getName] $worst]
    incr isolated
  }
  puts "released nets whose new sinks were isolated: $isolated"
}

# first route
# The new nets are routed as they stand, so that repair sees extracted wiring on every net,
# as the released ECO stage does.
define_process_corner -ext_model_index 0 X
global_route -start_incremental
route_touched 1
extract route
report_paths route routed

# repair
# Released cells are kept, and repair works on the nets of the change alone. The margins are
# those of the released ECO stage: setup to 10 ps, SLVT only for what still fails, and hold
# to 5 ps with delay cells. Hold is repaired against the fast corner's own constraints,
# since this session's slow constraints put 10% on the capture clock at FF, which would buffer
# released paths that meet sign-off and cost setup at the output ports. As in the released
# ECO stage, the repairs see the flat chip's port budgets of the core clock, which flat timing
# across the hierarchy holds, and the constraints as written are read again afterwards. Hold
# repair keeps the setup margin: the command paths from cmd_data have a window at both ends,
# and a delay cell that hold does not need cost them the flat chip's setup.
global_route -start_incremental
set held [hold_released]
set held_nets [hold_untouched_nets]
eco_repair_budgets
isolate_new_sinks 10 BUFx2_ASAP7_75t_R
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 10
unset_dont_use {*_SL}
set_dont_use {SDFH*_SL ICG*_SL BUF*_SL}
repair_timing -setup -setup_margin 10 -few_cells
set_dont_use {*_SL}
set ::env(SIGNOFF_ROLE) fast
read_sdc $::env(SDC)
eco_repair_budgets
unset_dont_use {HB*xp*_ASAP7*}
repair_timing -hold -hold_margin 5 -setup_margin 10
set_dont_use {*xp*_ASAP7*}
unset ::env(SIGNOFF_ROLE)
read_sdc $::env(SDC)
release_held [concat $held $held_nets]
puts "repair cells: [mark_new_cells]"
legalize_new_cells

# second route, of the repaired nets
route_touched 2
check_placement -verbose

# The database is written before extraction, since extraction drops the router's patches.
save_stage eco_route
extract route
report_paths route after
eco_report route
report_clock_tree eco_route
puts "scan chains traced: [write_scan_chains [llength [get_ports scan_in*]] eco_route]"
