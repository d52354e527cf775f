set input final
set corners [list $::env(CORNER)]
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]
read_spef [file join $::env(BUILD_DIR) final.spef]

# shift-mode timing view
set library $::env(LEVEL)_shift_$::env(CORNER)
set view [file join $::env(BUILD_DIR) $library.lib]
write_timing_model -library_name $library -cell_name $::env(LEVEL) $view.model

# scan_en and test_mode are constants in this mode, so the view has no arc for either and holds
# only while both are at 1.
set channel [open $view.model]
set text [read $channel]
close $channel
set channel [open $view w]
puts $channel "/* $::env(LEVEL) in scan shift at $::env(CORNER) ($::env(SIGNOFF_ROLE)), from the final layout and\
  its extracted parasitics. Valid only with scan_en and test_mode at 1, which the view does not\
  check. The SRAM fakeram_256x64 has a typical view only, which this corner reuses under the\
  constraints' cell derate, so arcs through it are estimates. */"
puts -nonewline $channel $text
close $channel
file delete $view.model
