# Stitches the scan flops into chains by location. Each chain is given as its index, the
# net that its flops follow (a scan_in port, or a partition's last scan output at the top)
# and its clock domain, so that no chain needs a lockup latch. A domain's flops are split
# among its chains in the order given, from west to east. Flops on one clock net that lie
# within group_span (um, half perimeter) stay together, so that neighbours in a chain see
# nearly the same clock arrival and shift paths need fewer hold buffers. Both ends of every
# chain are on the north edge, so a chain runs south along the west half of its column and
# back north along the east half.
proc stitch_scan_chains {chains {group_span 5.0}} {
  set block [ord::get_db_block]

  # flops by clock domain, then by clock net
  set by_net {}
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set net [[$inst findITerm CLK] getNet]
    dict lappend by_net [list [clock_root $net] [$net getName]] $flop
  }
  dict for {key flops} $by_net {
    dict set domains {*}$key $flops
  }

  # chains of each domain
  set heads {}
  foreach chain $chains {
    lassign $chain index net domain
    dict lappend heads $domain [list $index $net]
  }
  dict for {domain groups} $domains {
    if {![dict exists $heads $domain]} {
      error "no scan chain is given for the clock domain of $domain"
    }
  }

  set orders {}
  dict for {domain domain_heads} $heads {
    if {![dict exists $domains $domain]} {
      error "clock domain $domain has no scan flops"
    }
    set domain_orders [order_domain [dict get $domains $domain] [llength $domain_heads] $group_span]
    foreach head $domain_heads order $domain_orders {
      lassign $head index previous
      foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$inst getName]_scan]
          $output connect $previous
        }
      }
      connect_scan_out "scan_out\[$index\]" $previous
      lappend orders $order
    }
  }
  return $orders
}

# Orders the flop groups of one clock domain into the given number of chains.
proc order_domain {groups chains group_span} {
  set units {}
  set total 0
  set span_limit [microns $group_span]
  foreach flops [dict values $groups] {
    incr total [llength $flops]
    set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
    set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $span_limit} {
      foreach flop $flops {
        lappend units [list [lindex $flop 1] [lindex $flop 2] [list $flop]]
      }
      continue
    }
    set x 0
    set y 0
    foreach flop $flops {
      set x [expr {$x + [lindex $flop 1]}]
      set y [expr {$y + [lindex $flop 2]}]
    }
    lappend units [list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}] $flops]
  }

  # columns of equal flop count
  set columns [lrepeat $chains {}]
  set counted 0
  foreach unit [lsort -integer -index 0 $units] {
    set column [expr {min($chains - 1, $counted * $chains / $total)}]
    lset columns $column [concat [lindex $columns $column] [list $unit]]
    incr counted [llength [lindex $unit 2]]
  }

  # south along the west half, north along the east half
  set orders {}
  foreach column $columns {
    set half [expr {[llength $column] / 2}]
    set sorted [lsort -integer -index 0 $column]
    set order {}
    foreach unit [lsort -integer -decreasing -index 1 [lrange $sorted 0 [expr {$half - 1}]]] {
      foreach flop [lsort -integer -decreasing -index 2 [lindex $unit 2]] {
        lappend order [lindex $flop 0]
      }
    }
    foreach unit [lsort -integer -index 1 [lrange $sorted $half end]] {
      foreach flop [lsort -integer -index 2 [lindex $unit 2]] {
        lappend order [lindex $flop 0]
      }
    }

    # A chain that ended on a synchronizer's first stage would carry a metastable value to
    # its scan output, so the last such flop changes place with the nearest ordinary one.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [string match {*sync.meta_q*} [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      error "a chain holds synchronizer first stages only"
    }
    set end [expr {[llength $order] - 1}]
    if {$last != $end} {
      set moved [lindex $order $last]
      set order [concat [lreplace $order $last $last] [list $moved]]
    }
    lappend orders $order
  }
  return $orders
}

# The clock port that a clock net comes from, through buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
  error "clock net [$net getName] has no port within 64 stages"
}

# The RTL ties each scan output low. The tie is replaced by the last flop of the chain,
# ahead of the port buffer if there is one, and a tie cell left without loads is removed.
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set pin {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set pin [[$iterm getInst] findITerm A]
    }
  }
  if {$pin eq ""} {
    set tie_net $port_net
    [$block findBTerm $port] connect $net
  } else {
    set tie_net [$pin getNet]
    $pin disconnect
    $pin connect $net
  }

  if {$tie_net eq "NULL"} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
    foreach driver $drivers {
      if {![string match TIE* [[$driver getMaster] getName]]} {
        error "$port was driven by [$driver getName], not by a tie cell"
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tie_net
  }
}

# Traces every chain in the netlist as it stands, from scan_in[k] through buffers and
# inverters to the next SI pin, and writes the order for the shift simulation to
# STAGE.chains, one flop a line: chain, position from scan_in, instance, and the number of
# inversions from scan_in to its SI pin modulo 2. A chain of a hardened partition stands
# as one line, its scan input pin (instance/scan_in[j]) with the inversions up to it, and
# the trace goes on from the partition's scan_out[j]. A final line for each chain gives the
# inversions to scan_out. Repair can put inverter pairs and buffers on the shift paths, so
# the polarity is counted on the stage's own netlist. Stops on a chain that breaks or
# branches, and adds the chain lengths, partition segments not counted, to the stage
# summary.
proc write_scan_chains {chains stage} {
  set block [ord::get_db_block]
  set out [open $::env(BUILD_DIR)/$stage.chains w]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set parity 0
    set position 0
    set segments 0
    while {1} {
      set targets [scan_targets $net $parity]
      if {[llength $targets] != 1} {
        error "chain $chain reaches [llength $targets] scan inputs after $position flops"
      }
      lassign [lindex $targets 0] kind target parity
      if {$kind eq "port"} {
        if {$target ne "scan_out\[$chain\]"} {
          error "chain $chain ends at $target"
        }
        puts $out "$chain $position $target $parity"
        break
      }
      if {$kind eq "block"} {
        set inst [$target getInst]
        set pin [[$target getMTerm] getName]
        puts $out "$chain $position [$inst getName]/$pin $parity"
        set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
        incr position
        incr segments
        continue
      }
      puts $out "$chain $position [$target getName] $parity"
      set net [[$target findITerm QN] getNet]
      set parity [expr {1 - $parity}]
      incr position
    }
    lappend lengths [expr {$position - $segments}]
  }
  close $out

  set summary [open $::env(BUILD_DIR)/reports/$stage.summary a]
  puts $summary "scan_chain_lengths $lengths"
  close $summary
  return $lengths
}

# SI pins and scan outputs that a net reaches through buffers and inverters, each with the
# polarity on arrival.
proc scan_targets {net parity} {
  set found {}
  set nets [list [list $net $parity]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[[$inst getMaster] isBlock] && [string match {scan_in*} [[$iterm getMTerm] getName]]} {
        lappend found [list block $iterm $parity]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[regexp {^(CK)?INV} $master]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {1 - $parity}]]
      }
    }
  }
  return $found
}

# Lifts the hold that placement puts on a test port's buffer tree, so that electrical repair
# can see the tree again on routed or global-routed wires.
proc release_enable_tree {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set buffers 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      $net setDoNotTouch 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 0
          lappend next [[$inst findITerm Y] getNet]
          incr buffers
        }
      }
    }
    set nets $next
  }
  return $buffers
}
