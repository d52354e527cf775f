# OpenROAD's extraction of a routed level, from its DEF
# Sign-off extracts each layout with OpenROAD, whose segments are coarser than the layout
# tool's: a long wire on one layer comes out as one resistor with the wire's coupling at its
# ends, and the far end of a long clock wire reads a few ps more slew. The clock slew ECO and
# the clock slew check read these parasitics. DEF, SPEF.
source [file join $::env(FLOW_DIR) common cut_resistance.tcl]
foreach name {TECH_LEF CELL_LEFS MACRO_LEFS DEF SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $::env(SPEF)
puts "extracted [llength [[ord::get_db_block] getNets]] nets into $::env(SPEF)"
