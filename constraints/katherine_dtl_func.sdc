if {![info exists constraint_mode]} {
  set constraint_mode func
}
set role slow
if {[info exists SIGNOFF_ROLE]} {
  set role $SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}

# clocks
# Scan shift runs both clocks at 10 ns. The launch clock's aging at the fast
# corner is setup uncertainty of 5% of the 650 ps insertion budget, so that
# hold there is timed without aging.
if {$constraint_mode eq "shift"} {
  set core_period 10000.0
  set read_period 10000.0
  set core_setup 300.0
  set read_setup 300.0
} else {
  set core_period 714.0
  set read_period 3030.0
  set core_setup 22.0
  set read_setup 91.0
}
set aging 0.0
if {$role eq "fast"} {
  set aging [expr {0.05 * 650.0}]
}

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup [expr {$core_setup + $aging}] [get_clocks core_clk]
set_clock_uncertainty -hold 8.0 [get_clocks core_clk]

# rd_clk
create_clock -name rd_clk -period $read_period [get_ports rd_clk]
set_clock_uncertainty -setup [expr {$read_setup + $aging}] [get_clocks rd_clk]
set_clock_uncertainty -hold 8.0 [get_clocks rd_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# slew
set_max_transition 75.0 [current_design]
set_max_transition -clock_path 45.0 [all_clocks]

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
  # shift mode holds every clock gate open and bypasses the reset synchronizers
  set_case_analysis 1 [get_ports test_mode]
} else {
  # the chains hold their data in every functional mode
  set_case_analysis 0 [get_ports scan_en]
  # test_mode is low in every functional mode
  set_case_analysis 0 [get_ports test_mode]
}

# idle readout
if {$constraint_mode eq "idle"} {
  # the array sequencer sends no beat
  set_case_analysis 0 [get_ports rd_valid*]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ports
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set rd [at_mean_arrival rd_clk]

# readout
set readout [get_ports {rd_valid* rd_sof* rd_data*}]
set_input_delay {*}$rd -max 1200.0 $readout
set_input_delay {*}$rd -min 0.0 $readout

# command stream
set command_in [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$core -max 320.0 $command_in
set_input_delay {*}$core -min 0.0 $command_in
set_output_delay {*}$core -max 320.0 [get_ports cmd_ready]
set_output_delay {*}$core -min 0.0 [get_ports cmd_ready]

# result stream
set result [get_ports {out_valid out_sof out_data*}]
set_output_delay {*}$core -max 357.0 $result
set_output_delay {*}$core -min 0.0 $result

# safety flags
set_output_delay {*}$core -max 390.0 [get_ports safety_flag*]
set_output_delay {*}$core -min 0.0 [get_ports safety_flag*]

# scan
# Each chain keeps to one clock domain: chains 0 to 5 run through the
# partitions and the core_clk flops, chains 6 and 7 hold the rd_clk flops.
# Their ports are timed against that clock alone, and scan_en, which reaches
# both domains, against both. The tester's side takes 35% of the core period
# (250 ps).
foreach chain {0 1 2 3 4 5 6 7} {
  if {$chain < 6} {
    set clock $core
  } else {
    set clock $rd
  }
  set_input_delay {*}$clock -max 250.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 250.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 250.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set_input_delay {*}$rd -max 250.0 -add_delay [get_ports scan_en]
set_input_delay {*}$rd -min 0.0 -add_delay [get_ports scan_en]
if {$constraint_mode ne "shift"} {
  # scan_en is held low in the functional modes, so no scan flop takes its SI input and no
  # chain shifts there. Paths from a scan input and to a scan output are bounded by the
  # shift period alone, at which they are used, and the shift mode times them in full.
  set_max_delay 10000.0 -from [get_ports scan_in*]
  # scan outputs bounded by the shift period for the same reason
  set_max_delay 10000.0 -to [get_ports scan_out*]
  # no hold check from scan inputs in the functional modes
  set_false_path -hold -from [get_ports scan_in*]
  # no hold check to scan outputs in the functional modes
  set_false_path -hold -to [get_ports scan_out*]
}

# crossings
# The clocks are asynchronous. Every path between them ends at the first stage
# of a two-flop synchronizer (Gray pointers, the flush handshake and the
# overrun toggle) or at the read register of a stored word, which is selected
# only after the write pointer has passed its synchronizer, two core cycles
# or more after the word was written. Each path is bounded by one period of
# the faster clock, without clock latency, which keeps the skew between the
# bits of a Gray pointer under one core cycle. Hold is not checked, since no
# edge of one clock is related to an edge of the other.
set core_sync [get_cells {u_rd_fifo.u_write_ptr_sync.meta_q* u_rd_fifo.u_request_sync.meta_q* u_rd_fifo.u_overrun_sync.meta_q*}]
set read_sync [get_cells {u_rd_fifo.u_read_ptr_sync.meta_q* u_rd_fifo.u_ack_sync.meta_q*}]
set words [get_cells u_rd_fifo.word_*]
set crossing_bound 714.0

# readout domain into the pointer, handshake and overrun synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks rd_clk] -to $core_sync
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks rd_clk] -to $core_sync

# core domain into the pointer and handshake synchronizers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to $read_sync
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to $read_sync

# stored words into the read registers
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks rd_clk] -to $words
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks rd_clk] -to $words

# resets
# Both reset ports are asserted asynchronously and reach only the clear pins
# of the reset synchronizers and their bypass in test mode. The bound of one
# core period also holds the assertion that passes through those clears to
# the logic that they reset. Release is timed inside each synchronizer.
set resets [get_ports {core_rst_n rd_rst_n}]
# The resets' input delays are plain, without the mean clock arrival that the other ports
# take, because the bound below counts from the port and not from a clock.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock rd_clk 0.0 [get_ports rd_rst_n]
set_max_delay -ignore_clock_latency $crossing_bound -from $resets
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from $resets

# reset to cmd_ready
# From release 1.3 the fall of core_rst_n also reaches cmd_ready, through the core
# synchronizer's clear and the gate at the pin. That path is bounded by 570 ps, the pin's
# output budget of 320 ps and 250 ps inside the block, so that an assertion 570 ps or more
# before an edge is seen at that edge (Interface, Resets). Earlier releases have no such path.
set ready_starts [get_fanin -to [get_ports cmd_ready] -startpoints_only]
if {[lsearch -exact [lmap start $ready_starts {get_full_name $start}] core_rst_n] >= 0} {
  set_max_delay -ignore_clock_latency 570.0 -from [get_ports core_rst_n] -to [get_ports cmd_ready]
}

unset constraint_mode
