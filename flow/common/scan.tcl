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

# Builds a buffer tree for the scan enable from its placed loads: loads are split in halves
# across the longer side until a group is small enough for one buffer, and the buffers are
# grouped again the same way, in smaller groups, up to the port. The tree is left untouched
# by later repair.
proc build_enable_tree {port master leaf_size trunk_size} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net [[$block findBTerm $port] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }

  set level 0
  set buffers 0
  set tree {}
  set group_size $leaf_size
  while {[llength $sinks] > 1} {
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
      set name ${port}_tree_${level}_$buffers
      set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
      set output [odb::dbNet_create $block $name]
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend tree $buffer $output
      lappend next [list [$buffer findITerm A] $x $y]
      incr buffers
    }
    set sinks $next
    set group_size $trunk_size
    incr level
  }
  foreach object $tree {
    $object setDoNotTouch 1
  }
  return "$buffers buffers in $level levels"
}

proc split_sinks {sinks group_size} {
  if {[llength $sinks] <= $group_size} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $group_size] \
    [split_sinks [lrange $sorted $half end] $group_size]]
}
