set input route
set corners {SS FF}
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) katherine_dtl setup.tcl]
set_routing_layers -signal M2-M7 -clock M6-M7
set clock_layer M6
set eco_setup_margin 10.0
set eco_hold_margin 5.0
set eco_hold_trigger 0.0

# port budgets of the flat chip
# Flat across the hierarchy, the port budgets follow the mean clock arrival of every register
# of the chip, the partitions' included, and not that of the top's own registers. On the
# layout of 017e37e that took 13.6 ps from the setup of the command inputs at SS (-4.2 ps
# flat against +9.4 ps in the top's own sign-off timing) and left the hold of a result output
# at FF at -0.4 ps flat. The repairs therefore see the core clock's input budgets 20 ps later
# and the outputs' hold 23 ps longer; the scan ports keep theirs. More on the outputs costs
# their setup at SS two to three times over: 40 ps took their flat setup to -15.5 ps.
proc eco_repair_budgets {} {
  set written [file join $::env(BUILD_DIR) eco_written.sdc]
  write_sdc $written
  set channel [open $written]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[string match "*scan_*" $line] || ![string match "* -clock \\\[get_clocks {core_clk}\\\] *" $line]} {
      continue
    }
    if {[regexp {^set_input_delay ([-0-9.]+) (.* -max .*)$} $line -> value rest]} {
      eval set_input_delay [expr {$value + 20.0}] $rest
      incr count
    } elseif {[regexp {^set_output_delay ([-0-9.]+) (.* -min .*)$} $line -> value rest]} {
      eval set_output_delay [expr {$value - 23.0}] $rest
      incr count
    }
  }
  close $channel
  if {!$count} {
    error "no port budget of core_clk was found to tighten"
  }
  puts "repair budgets: $count port delays tightened"
}
source [file join $::env(FLOW_DIR) common eco.tcl]
