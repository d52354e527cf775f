# Moves the clock gate that a clock port drives to the port, so that the tree below it
# starts at the edge where the top's trunk arrives. Returns the gate.
proc place_root_gate {port} {
  set block [ord::get_db_block]
  set gate {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gate [$iterm getInst]
    }
  }
  if {[llength $gate] != 1} {
    error "$port drives [llength $gate] clock gates, not one"
  }
  set gate [lindex $gate 0]

  set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set master [$gate getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $gate
}

proc report_clock_tree {stage} {
  set reports $::env(BUILD_DIR)/reports
  set block [ord::get_db_block]
  set file $reports/$stage.clock

  # tree cells and the worst slew at any pin of a clock net
  set buffers 0
  set gates 0
  set worst_slew 0.0
  set worst_pin ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
      }
      if {[$iterm isOutputSignal]} {
        set master [[$iterm getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
          incr gates
        } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
          incr buffers
        }
      }
    }
  }

  # latest arrival at every register and SRAM clock pin, late derates included
  set earliest 1e9
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }

  set out [open $file w]
  puts $out "clock_buffers $buffers"
  puts $out "clock_gates $gates"
  puts $out [format "clock_slew_worst_ps %.1f %s" $worst_slew $worst_pin]
  puts $out [format "register_arrival_late_ps %.1f to %.1f, spread %.1f" $earliest $latest [expr {$latest - $earliest}]]
  close $out
  report_clock_latency -digits 1 >> $file
  report_clock_skew -setup -digits 1 >> $file
  report_clock_skew -hold -digits 1 >> $file
  puts [exec cat $file]
}

# Worst setup and hold endpoint of each corner, for the stage summary.
proc report_corners {stage} {
  set file $::env(BUILD_DIR)/reports/$stage.corners
  file delete $file
  foreach corner [sta::corners] {
    foreach delay {max min} {
      report_checks -path_delay $delay -corner [$corner name] -format end -group_path_count 1 -digits 1 >> $file
    }
  }
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $::env(BUILD_DIR)/reports/$stage.hold.rpt
  puts [exec cat $file]
}
