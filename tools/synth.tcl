set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set reports $out/synth/reports
set equiv $out/synth/equiv
file mkdir $reports $equiv/in

set_thread_count $env(SYNTH_THREADS)

# libraries
# The slow corner only: every Vt of the cells, then the SRAM, whose ns units
# must not come first.
foreach lib $env(LIBS_SS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
flow_source $env(PLATFORM_DIR)/setRC.tcl

# cells
# Flops are kept to DFFHQN, whose scan twin is SDFH, and to the one cell with
# an asynchronous reset, which only the reset synchronizers use. Clock gates
# are ICGx1 alone, so that scan finds one test-enable pin. The low-drive xp
# cells stay out for routability, as in layout.
set_dont_use $env(SYNTH_DONT_USE)

# vt mix
# SLVT is held to a quarter of the cells by pricing the leakiest twin of
# each cell above its area.
set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]

# design
set rtl_options [list -top $top -include rtl]
foreach box $env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(SYNTH_RTL)
set_reset_inputs $env(SYNTH_RESETS)

# register and gating rules
# Registers keep their names and polarity, so that equivalence and the RTL
# check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

# constraints, functional mode at the slow corner
set SIGNOFF_MODE func
set SIGNOFF_CORNER SS
set SIGNOFF_ROLE slow
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT) -stages $equiv/in/stages
write_netlist $out/synth.v
write_register_record $reports/registers.tsv

# equivalence job
# The checker refuses paths through links, and build is one, so the job
# names the real folders. Its inputs lie one folder below it.
write_hints $equiv/in/hints
write_reference -findings $reports/reference_findings.txt $equiv/in/reference.v
file copy -force $out/synth.v $equiv/in/synth.v
set libraries {}
foreach lib $env(SYNTH_REAL_LIBS) {
  lappend libraries '$lib'
}
set clocks {}
foreach clock [get_clocks *] {
  lappend clocks [get_full_name $clock]
}
set job [open $equiv/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/synth.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: $top"
puts $job "verilog_design2_top: $top"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"
puts $job "clock: \[[join $clocks {, }]\]"
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
puts $job "hints: \[in/hints\]"
puts $job "threads: 4"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: equiv.log"
close $job

# reports
report_results > $reports/results.rpt
report_cell_usage > $reports/cell_usage.rpt
report_checks -path_count 20 > $reports/paths.rpt
report_check_types -violators > $reports/electrical.rpt
report_estimate -path_count 4 > $reports/estimate.rpt

# cell counts
set total 0
set buffers 0
set flops 0
set gates 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    continue
  }
  incr total
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    incr buffers
  }
  if {[string match DFF* $master]} {
    incr flops
  }
  if {[string match ICG* $master]} {
    incr gates
    lappend gate_cells $cell
  }
  if {[string match *_SL $master]} {
    incr slvt
  }
}

# flops behind clock gates
set gated {}
foreach gate $gate_cells {
  foreach pin [get_fanout -from [get_pins -of_objects $gate -filter "direction == output"] -endpoints_only] {
    dict set gated [get_full_name [$pin instance]] 1
  }
}
set gated_flops 0
foreach name [dict keys $gated] {
  if {[string match DFF* [get_property [get_cells $name] ref_name]]} {
    incr gated_flops
  }
}

set summary [open $reports/summary.txt w]
puts $summary "cells $total"
puts $summary "logic_cells [expr {$total - $buffers}]"
puts $summary "buffers_inverters $buffers"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
puts $summary [format "gated_flops_pct %.1f" [expr {$flops ? 100.0 * $gated_flops / $flops : 0}]]
puts $summary [format "slvt_pct %.1f" [expr {$total ? 100.0 * $slvt / $total : 0}]]
puts $summary [format "ideal_slack_ps %.1f" [worst_slack -max]]
close $summary
