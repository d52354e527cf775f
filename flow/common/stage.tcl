proc save_stage {stage} {
  write_db $::env(BUILD_DIR)/$stage.odb
  write_def $::env(BUILD_DIR)/$stage.def
  write_verilog $::env(BUILD_DIR)/$stage.v
}

proc report_stage {stage} {
  set reports $::env(BUILD_DIR)/reports
  file mkdir $reports
  set block [ord::get_db_block]

  # area by kind
  set cell_area 0.0
  set macro_area 0.0
  set flops 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
    if {[regexp {^(DFF|SDF)} [$master getName] -> kind]} {
      incr flops
      if {$kind eq "SDF"} {
        incr scan_flops
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double([$block getDbUnitsPerMicron]) ** 2}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  set summary [open $reports/$stage.summary w]
  puts $summary [format "core_area_um2 %.1f" $core_area]
  puts $summary [format "cell_area_um2 %.1f" $cell_area]
  puts $summary [format "macro_area_um2 %.1f" $macro_area]
  puts $summary [format "utilization_pct %.2f" $utilization]
  puts $summary "instances [llength [$block getInsts]]"
  puts $summary "flops $flops"
  puts $summary "scan_flops $scan_flops"
  close $summary
  report_worst_slack -max -digits 1 >> $reports/$stage.summary
  report_tns -max -digits 1 >> $reports/$stage.summary
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$stage.setup.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.rpt
  puts [exec cat $reports/$stage.summary]
}
