proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])Q(N?)(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge inverted drive suffix]} {
      continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}${drive}_$suffix] ${name}_scan]
    foreach pin {CLK D} {
      [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_flop findITerm SE] connect $enable

    # the scan flops have only QN, so a Q flop gets an inverter behind it
    if {$inverted eq "N"} {
      [$scan_flop findITerm QN] connect [[$inst findITerm QN] getNet]
    } else {
      set output [[$inst findITerm Q] getNet]
      set inverter_net [odb::dbNet_create $block ${name}_qn]
      [$scan_flop findITerm QN] connect $inverter_net
      set inverter [odb::dbInst_create $block [$db findMaster INVx3_$suffix] ${name}_q]
      [$inverter findITerm A] connect $inverter_net
      [$inverter findITerm Y] connect $output
    }

    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  return $swapped
}

# Joins the test enable of every clock gate to the test-mode port, so that test mode holds
# every gate open. Synthesis ties the inferred gates' enable low, and a tie cell that is
# left without loads goes with it.
proc connect_gate_test_enable {test_port} {
  set block [ord::get_db_block]
  set test [[$block findBTerm $test_port] getNet]
  set moved 0
  set old_nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $test} {
      continue
    }
    if {$net ne "NULL"} {
      dict set old_nets [$net getName] $net
      $pin disconnect
    }
    $pin connect $test
    incr moved
  }

  set removed 0
  foreach net [dict values $old_nets] {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    foreach driver $drivers {
      if {![string match TIELO* [[$driver getMaster] getName]]} {
        error "clock gate enable [$net getName] is driven by [$driver getName], not by a tie cell"
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach driver $drivers {
        odb::dbInst_destroy $driver
        incr removed
      }
      odb::dbNet_destroy $net
    }
  }
  return "$moved gates, $removed tie cells removed"
}

# Builds a buffer tree for a test port from its placed loads. Loads are split across the longer
# side, in proportion to the buffers that each part needs, until a group fits one buffer. The
# buffers are grouped again the same way, and a root buffer beside the port drives the last level.
proc build_enable_tree {port master leaf_size trunk_size} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set net [[$block findBTerm $port] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  set level 0
  set buffers 0
  set group_size $leaf_size
  while {[llength $sinks] > $trunk_size} {
    set next {}
    foreach group [split_sinks $sinks $group_size] {
      set x 0
      set y 0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
      }
      set x [expr {round($x / [llength $group])}]
      set y [expr {round($y / [llength $group])}]
      set buffer [drive_sinks $block $master ${port}_tree_${level}_$buffers $net $group $x $y]
      lappend next [list [$buffer findITerm A] $x $y]
      incr buffers
    }
    set sinks $next
    set group_size $trunk_size
    incr level
  }

  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  drive_sinks $block $master ${port}_tree_root $net $sinks $x $y
  incr buffers
  return "$buffers buffers in [expr {$level + 1}] levels"
}

# The output net is named apart from its buffer, because a name shared by an instance and a
# net appears twice in an extraction's name map, and a timer reading it drops the net's
# coupling capacitance.
proc drive_sinks {block master name net sinks x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc split_sinks {sinks group_size} {
  if {[llength $sinks] <= $group_size} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set groups [expr {([llength $sorted] + $group_size - 1) / $group_size}]
  set half [expr {[llength $sorted] * ($groups / 2) / $groups}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $group_size] \
    [split_sinks [lrange $sorted $half end] $group_size]]
}

# Marks a test port's buffer tree as not to be touched, so that timing repair, which sees the
# port as a constant, leaves the tree as the electrical repair left it.
proc hold_enable_tree {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set buffers 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      $net setDoNotTouch 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 1
          lappend next [[$inst findITerm Y] getNet]
          incr buffers
        }
      }
    }
    set nets $next
  }
  return $buffers
}
