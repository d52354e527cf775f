# Writes a level's timing view for one corner, and at the slow corner its abstract, from the
# final database with its extracted parasitics. The constraints come without set_driving_cell,
# which would otherwise be counted into every arc.
set input final
set corners [list $::env(CORNER)]
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]
read_spef [file join $::env(BUILD_DIR) final.spef]

set view [file join $::env(BUILD_DIR) $::env(LEVEL)_$::env(CORNER).lib]
write_timing_model -library_name $::env(LEVEL)_$::env(CORNER) -cell_name $::env(LEVEL) $view.model

# typical-only SRAM
# Every corner times the SRAM by its typical view under a cell derate, so the view says so.
set channel [open $view.model]
set text [read $channel]
close $channel
set channel [open $view w]
puts $channel "/* $::env(LEVEL) at $::env(CORNER) ($::env(SIGNOFF_ROLE)), from the final layout and its\
  extracted parasitics. The SRAM fakeram_256x64 has a typical view only, which this corner\
  reuses under the constraints' cell derate, so arcs through it are estimates. */"
puts -nonewline $channel $text
close $channel
file delete $view.model

# register clock arrivals
# The mean arrival of each clock at the level's own registers, midway between early and late,
# lets the level above place the flat chip's port budgets. It is written for a range of slews
# at the clock port, since the level above drives the port with its own tree. Macros and clock
# gates are left out.
set channel [open [file join $::env(BUILD_DIR) $::env(LEVEL)_$::env(CORNER).arrival] w]
foreach clock [all_clocks] {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {![get_property $cell is_macro] && ![get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    continue
  }
  foreach slew {0 10 20 30 45 60} {
    set_input_transition $slew [get_property $clock sources]
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    }
    puts $channel [format "%s %d %s %.3f" [get_name $clock] [llength $pins] $slew [expr {$sum / [llength $pins]}]]
  }
}
close $channel

if {$::env(CORNER) eq "SS"} {
  set abstract_lef [file join $::env(BUILD_DIR) $::env(LEVEL).lef]
  source $::env(PNR_ABSTRACT_LEF)
}
