source [file join $::env(FLOW_DIR) katherine_dtl eco_mask_common.tcl]
eco_open $::env(BUILD_DIR)/eco_hold.odb
eco_begin final
foreach corner {SS FF} {
  read_spef -corner $corner $::env(BUILD_DIR)/eco_hold.spef
}
report_paths final before

# parasitics, fill, database, DEF, netlist and scan chains, as at the released top
source [file join $::env(FLOW_DIR) common final.tcl]

foreach corner {SS FF} {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}
report_paths final after
eco_report final
