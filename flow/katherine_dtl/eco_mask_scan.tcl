source [file join $::env(FLOW_DIR) katherine_dtl eco_mask_common.tcl]
eco_open $::env(BUILD_DIR)/eco_place.odb
eco_begin scan
set block [ord::get_db_block]
estimate_parasitics -placement
report_paths scan before

# new scan flops
set flops {}
foreach inst [added_instances] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[clock_root [[$inst findITerm CLK] getNet]] ne "core_clk"} {
      error "new flop [$inst getName] is not on core_clk"
    }
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "no new scan flop"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The new flops form one run from west to east, since they stand in a strip of rows.
set run [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[centre $flop]}]]
set first [lrange [lindex $run 0] 1 2]
set last [lrange [lindex $run end] 1 2]

# place in a chain
# The run goes between two released core_clk flops that follow each other in a chain, where
# it adds the least wire: from the shift source of the later flop to the run's west end, and
# from its east end to that flop. The chains are traced again below, with the inversions
# that the run adds.
set best ""
foreach inst [$block getInsts] {
  if {[eco_added $inst] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set shift [$inst findITerm SI]
  set source_net [$shift getNet]
  if {$source_net eq "NULL" || [clock_root [[$inst findITerm CLK] getNet]] ne "core_clk"} {
    continue
  }
  set source ""
  foreach iterm [$source_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [centre [$iterm getInst]]
    }
  }
  if {$source eq ""} {
    continue
  }
  set forward [expr {[distance $source $first] + [distance $last [centre $inst]]}]
  set backward [expr {[distance $source $last] + [distance $first [centre $inst]]}]
  foreach cost [list $forward $backward] order {forward backward} {
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst $order]
    }
  }
}
lassign $best cost next order
if {$order eq "backward"} {
  set run [lreverse $run]
}
puts [format "run of %d flops before %s, %.1f um of shift wire" [llength $run] [$next getName] \
  [expr {$cost / double([$block getDbUnitsPerMicron])}]]

# stitch
set shift [$next findITerm SI]
set previous [$shift getNet]
disconnect_pin $shift
foreach entry $run {
  set flop [lindex $entry 0]
  connect_pin [$flop findITerm SI] $previous
  set output [$flop findITerm QN]
  set previous [$output getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "[$flop getName]_scan"]
    $output connect $previous
  }
}
connect_pin $shift $previous

estimate_parasitics -placement
report_paths scan after
eco_report scan
save_stage eco_scan
puts "scan chains traced: [write_scan_chains [llength [get_ports scan_in*]] eco_scan]"
