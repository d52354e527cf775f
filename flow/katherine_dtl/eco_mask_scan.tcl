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

# test pin leaves
# The new cells' pins on the scan_en and test_mode trees move to a leaf buffer of their own,
# since the leaf nearest to them cannot take fourteen more loads within the slew limit. The
# buffer hangs on the net that feeds the nearest leaf, and is held from repair like the rest
# of the tree. A BUFx4f there left the fourteen SE pins at 75.6 ps at SS once routed, over
# the 75 ps limit, so the leaf is a BUFx6f.
proc enable_leaf {port} {
  set block [ord::get_db_block]
  set tree {}
  set nets [list [[$block findBTerm $port] getNet]]
  set leaves {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set tree $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [eco_added $inst]} {
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
        lappend leaves $inst
      }
    }
  }
  set pins {}
  foreach inst [added_instances] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [dict exists $tree [$iterm getNet]]} {
        lappend pins $iterm
      }
    }
  }
  if {![llength $pins]} {
    return 0
  }
  set xs [lmap pin $pins {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $pins {lindex [[$pin getInst] getLocation] 1}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $leaf]
    }
  }
  set trunk [[[lindex $nearest 1] findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R] ${port}_tree_eco]
  set output [odb::dbNet_create $block ${port}_tree_eco_out]
  mark_added $buffer
  mark_touched $output
  connect_pin [$buffer findITerm A] $trunk
  [$buffer findITerm Y] connect $output
  foreach pin $pins {
    disconnect_pin $pin
    $pin connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  $output setDoNotTouch 1
  return [llength $pins]
}
puts "scan_en loads on their own leaf: [enable_leaf scan_en]"
puts "test_mode loads on their own leaf: [enable_leaf test_mode]"
legalize_new_cells

estimate_parasitics -placement
report_paths scan after
eco_report scan
save_stage eco_scan
puts "scan chains traced: [write_scan_chains [llength [get_ports scan_in*]] eco_scan]"
