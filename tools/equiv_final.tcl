set top $env(EQUIV_TOP)
set work $env(EQUIV_WORK)
file mkdir $work/in

# libraries
foreach lib $env(EQUIV_LIBS) {
  read_liberty $lib
}

# RTL list
if {![llength $env(EQUIV_RTL)]} {
  error "empty RTL list"
}
foreach file $env(EQUIV_RTL) {
  if {![file isfile $file]} {
    error "missing RTL file $file"
  }
}

# reference
# The scan outputs are taken off, since the RTL ties them low and the
# netlist drives them from the chains.
set rtl_options [list -top $top -include rtl]
foreach box $env(EQUIV_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(EQUIV_RTL)
remove_ports $env(EQUIV_REMOVE_PORTS)
write_reference -findings $work/reference_findings.txt $work/in/reference.v

# clocks of the functional constraints
set SIGNOFF_MODE func
set SIGNOFF_CORNER SS
set SIGNOFF_ROLE slow
read_sdc -read_dir $env(EQUIV_SDC_DIR) $env(EQUIV_SDC)
set clocks {}
foreach clock [get_clocks *] {
  lappend clocks [get_full_name $clock]
}
if {![llength $clocks]} {
  error "no clock in $env(EQUIV_SDC)"
}

# keys that the synthesis hints ask for
set needed {}
set hints [open $work/in/hints/hints.lec]
while {[gets $hints line] >= 0} {
  if {[regexp {^# the job needs (.*)$} $line -> keys]} {
    foreach key [split $keys ,] {
      lappend needed [string trim $key]
    }
  }
}
close $hints

# job
# Paths are those of the real folder, because the checker refuses links.
set libraries {}
foreach lib $env(EQUIV_LIBS) {
  lappend libraries '$lib'
}
set constants {}
foreach port $env(EQUIV_CONSTANTS) {
  lappend constants "$port: 0"
}
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/reference.v', 'in/reference.v.boxes'\]"
puts $job "  - \['in/netlist.v', 'in/reference.v.boxes'\]"
puts $job "verilog_design1_top: $top"
puts $job "verilog_design2_top: $top"
puts $job "liberty_files: \[[join $libraries {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"
foreach key $needed {
  puts $job $key
}
puts $job "clock: \[[join $clocks {, }]\]"
if {[llength $clocks] > 1} {
  puts $job "control_rule: off"
}
puts $job "constants: {[join $constants {, }]}"
puts $job "hints: \[in/hints\]"
puts $job "threads: $env(EQUIV_THREADS)"
puts $job "budget_wall_s: $env(EQUIV_BUDGET_S)"
puts $job "budget_rss_gb: $env(EQUIV_RSS_GB)"
puts $job "report_json: report.json"
puts $job "log_file: equiv.log"
close $job
