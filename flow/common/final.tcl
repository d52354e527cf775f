# Fills every row and writes the hand-off views of a routed level: database, DEF, netlist,
# parasitics and the traced scan chains.
source [file join $::env(FLOW_DIR) common chains.tcl]

# fill
# Decap cells take the wider gaps, since they add charge next to the switching cells at no
# cost in area, and plain filler cells close the rest.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose

save_stage final

# parasitics
# The kit's extraction rules hold one corner, so the same parasitics serve every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $::env(BUILD_DIR)/final.spef
read_spef $::env(BUILD_DIR)/final.spef

report_stage final
puts "scan chains traced: [write_scan_chains [llength [get_ports scan_in*]] final]"
