if {![info exists constraint_mode]} {
  set constraint_mode func
}
set role slow
if {[info exists SIGNOFF_ROLE]} {
  set role $SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}

# core_clk
# Scan shift runs at 10 ns. The launch clock's aging at the fast corner is
# setup uncertainty of 5% of the 650 ps insertion budget, so that hold there
# is timed without aging.
if {$constraint_mode eq "shift"} {
  set period 10000.0
  set setup_uncertainty 300.0
} else {
  set period 714.0
  set setup_uncertainty 22.0
}
if {$role eq "fast"} {
  set setup_uncertainty [expr {$setup_uncertainty + 0.05 * 650.0}]
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# slew
set_max_transition 75.0 [current_design]
set_max_transition -clock_path 45.0 [get_clocks core_clk]

# variation and aging
# Late cell delays carry 5% of variation and 5% of aging. At the fast corner
# the clock network keeps 5% only, and its aging is in the setup uncertainty.
if {$role eq "fast"} {
  set clock_late 1.05
} else {
  set clock_late 1.10
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -late -cell_delay -data 1.10
set_timing_derate -late -cell_delay -clock $clock_late

# sram
# Its view is typical only, and a derate on the cell replaces the global one,
# so both factors hold the 5% of variation and 10% for the missing corners,
# and the late one 5% of aging too.
set sram [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram]} {
  set_timing_derate -early -cell_delay 0.85 $sram
  set_timing_derate -late -cell_delay 1.20 $sram
}

# test pins
# Functional modes hold scan_en and test_mode low. Shift paths through the
# scan flops are timed in the shift mode, at 10 ns.
if {$constraint_mode eq "shift"} {
  # the chains shift in this mode
  set_case_analysis 1 [get_ports scan_en]
  # shift mode holds every clock gate open
  set_case_analysis 1 [get_ports test_mode]
} else {
  # the chains hold their data in every functional mode
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is low in every functional mode
  set_case_analysis 0 [get_ports test_mode]
}

# idle readout
if {$constraint_mode eq "idle"} {
  # no beat reaches the partition while the readout is idle
  set_case_analysis 0 [get_ports {wake beat_valid}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ports
# Every input is launched and every output captured by a register in the
# top's strip beside the partition edge. Clock to output, the strip's wiring
# and a buffer take up to 35% of the functional period (250 ps) on the top's
# side of each port, and the partition keeps the rest.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set port_budget 250.0
set inputs [get_ports {core_rst_n wake beat_* cfg_valid cfg_addr* cfg_data* scan_en scan_in*}]
set outputs [get_ports {cfg_ack res_* part_flag* scan_out*}]
set_input_delay {*}$core -max $port_budget $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max $port_budget $outputs
set_output_delay {*}$core -min 0.0 $outputs

unset constraint_mode
