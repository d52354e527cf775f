source [file join $::env(FLOW_DIR) common kit.tcl]
source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) common chains.tcl]
set_thread_count $::env(THREADS)

# Opens the database that a step starts from, at its corners (SS and FF unless given), with
# the functional constraints and the layers of the released routing.
proc eco_open {database {corners {SS FF}}} {
  set ::eco_corners $corners
  read_libraries $corners
  read_db $database
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_wire_rc -clock -layer M6
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* *_SL}
}

# cells that the ECO added carry this property from the step that made them
proc eco_added {inst} {
  expr {[odb::dbBoolProperty_find $inst eco_added] ne "NULL"}
}

proc mark_added {inst} {
  odb::dbBoolProperty_create $inst eco_added 1
}

proc added_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco_added $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# A net whose pins an edit changed keeps this property until it is routed again.
proc mark_touched {net} {
  if {$net ne "NULL" && [odb::dbBoolProperty_find $net eco_touched] eq "NULL"} {
    odb::dbBoolProperty_create $net eco_touched 1
  }
}

proc is_fill {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

# places, masters and wires at the start of a step, to count what the step changed
proc eco_snapshot {} {
  set cells {}
  set fill 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      incr fill
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set wires [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return [list $cells $wires $fill]
}

# Worst setup and hold slack at each corner of the endpoints in the safety collector and at
# the flag pins, and of those in the command decoder and at the command pins. Hold at FF is
# read again with the fast corner's own constraints, as sign-off times it.
proc path_groups {} {
  set flag [concat [get_pins -quiet -of_objects [get_cells -quiet u_safety.*] -filter "direction == input"] \
    [get_ports safety_flag*]]
  set command [concat [get_pins -quiet -of_objects [get_cells -quiet u_cmd_decode.*] -filter "direction == input"] \
    [get_ports {cmd_valid cmd_ready cmd_data*}]]
  return [list flag $flag command $command design all]
}

proc worst_slack_to {pins corner delay} {
  if {$pins eq "all"} {
    with_output_to_variable text {report_checks -path_delay $delay -corner $corner -format end \
      -group_path_count 1 -digits 1}
  } else {
    with_output_to_variable text {report_checks -path_delay $delay -corner $corner -to $pins -format end \
      -group_path_count 1 -digits 1}
  }
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((VIOLATED|MET)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return $worst
}

proc report_paths {step when} {
  set file $::env(BUILD_DIR)/reports/eco_$step.paths
  set out [open $file a]
  dict for {group pins} [path_groups] {
    set line [format "%-6s %-7s" $when $group]
    if {$pins ne "all"} {
      report_checks -path_delay max -corner SS -to $pins -digits 1 -fields {slew cap fanout} -sort_by_slack \
        >> $::env(BUILD_DIR)/reports/eco_$step.$when.$group.rpt
      report_checks -path_delay min -corner [lindex $::eco_corners end] -to $pins -digits 1 -fields {slew cap fanout} \
        -sort_by_slack \
        >> $::env(BUILD_DIR)/reports/eco_$step.$when.$group.rpt
    }
    foreach corner $::eco_corners {
      append line [format "  %s setup %7s hold %7s" $corner [worst_slack_to $pins $corner max] \
        [worst_slack_to $pins $corner min]]
    }
    puts $out $line
  }
  if {"FF" in $::eco_corners} {
    set role [array get ::env SIGNOFF_ROLE]
    set ::env(SIGNOFF_ROLE) fast
    read_sdc $::env(SDC)
    dict for {group pins} [path_groups] {
      puts $out [format "%-6s %-7s  FF hold, fast constraints %7s" $when $group [worst_slack_to $pins FF min]]
    }
    unset ::env(SIGNOFF_ROLE)
    array set ::env $role
    read_sdc $::env(SDC)
  }
  close $out
}

proc eco_begin {step} {
  set ::eco_step $step
  file mkdir $::env(BUILD_DIR)/reports
  foreach file [glob -nocomplain $::env(BUILD_DIR)/reports/eco_$step.*] {
    file delete $file
  }
  set ::eco_start [eco_snapshot]
}

# Counts what the step changed against its start: cells added and removed (fill apart),
# released cells moved or resized, nets whose wiring changed, and the box of every added cell.
proc eco_report {step} {
  lassign $::eco_start cells wires fill
  lassign [eco_snapshot] cells_now wires_now fill_now
  set added 0
  set removed 0
  set moved 0
  set moved_names {}
  set resized 0
  dict for {name data} $cells_now {
    if {![dict exists $cells $name]} {
      incr added
      continue
    }
    set before [dict get $cells $name]
    if {[eco_added [[ord::get_db_block] findInst $name]]} {
      continue
    }
    if {[lrange $before 1 2] ne [lrange $data 1 2]} {
      incr moved
      lappend moved_names $name
    }
    if {[lindex $before 0] ne [lindex $data 0]} {
      incr resized
    }
  }
  dict for {name data} $cells {
    if {![dict exists $cells_now $name]} {
      incr removed
    }
  }
  set rerouted 0
  dict for {name data} $wires_now {
    if {![dict exists $wires $name] || [dict get $wires $name] ne $data} {
      incr rerouted
    }
  }
  dict for {name data} $wires {
    if {![dict exists $wires_now $name]} {
      incr rerouted
    }
  }

  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set box "none"
  set new_cells [added_instances]
  if {[llength $new_cells]} {
    set xs {}
    set ys {}
    foreach inst $new_cells {
      set bbox [$inst getBBox]
      lappend xs [$bbox xMin] [$bbox xMax]
      lappend ys [$bbox yMin] [$bbox yMax]
    }
    set box [format "x %.2f to %.2f, y %.2f to %.2f" [expr {[tcl::mathfunc::min {*}$xs] / $unit}] \
      [expr {[tcl::mathfunc::max {*}$xs] / $unit}] [expr {[tcl::mathfunc::min {*}$ys] / $unit}] \
      [expr {[tcl::mathfunc::max {*}$ys] / $unit}]]
  }

  set out [open $::env(BUILD_DIR)/reports/eco_$step.summary w]
  puts $out "cells_added $added"
  puts $out "cells_removed $removed"
  puts $out "released_cells_moved $moved [lrange $moved_names 0 9]"
  puts $out "released_cells_resized $resized"
  puts $out "nets_rerouted $rerouted"
  puts $out "fill_cells [expr {$fill_now - $fill}] ($fill to $fill_now)"
  puts $out "eco_cells [llength $new_cells]"
  puts $out "eco_cell_box $box"
  close $out
  puts [exec cat $::env(BUILD_DIR)/reports/eco_$step.summary]
  puts [exec cat $::env(BUILD_DIR)/reports/eco_$step.paths]
}

# Of a net and the nets that buffers fan it out to, the one with other loads than buffers
# whose driver lies nearest to a point. Repair and the clock tree buffered many released nets,
# and a new load takes the branch beside it, a leaf of a clock tree. Hold delay cells are
# not followed, since their delay belongs to the path that they were put on.
proc nearest_branch {net x y} {
  set best $net
  set best_distance ""
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach branch $nets {
      set driver ""
      set leaf 0
      foreach iterm [$branch getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          set leaf 1
        }
      }
      if {$leaf && $driver ne ""} {
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $branch
          set best_distance $distance
        }
      }
    }
    set nets $next
  }
  return $best
}

# Connects a pin to a net that may be held from repair, such as a test pin's tree.
proc connect_pin {iterm net} {
  set held [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
  }
  $iterm connect $net
  if {$held} {
    $net setDoNotTouch 1
  }
  mark_touched $net
}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set held [$net isDoNotTouch]
  if {$held} {
    $net setDoNotTouch 0
  }
  $iterm disconnect
  if {$held} {
    $net setDoNotTouch 1
  }
  mark_touched $net
}

# Released cells are locked while the new ones are legalized, and get their status back after.
proc lock_released {} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_added $inst]} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  return $statuses
}

proc unlock_released {statuses} {
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
}

# Marks every cell that the step's start lacks, such as repair buffers, as added.
proc mark_new_cells {} {
  set cells [lindex $::eco_start 0]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $cells [$inst getName]] && ![is_fill $inst] && ![eco_added $inst]} {
      mark_added $inst
      incr count
    }
  }
  return $count
}

# Released cells are kept from repair, which would otherwise resize them in place over their
# locked neighbours. Repair can still buffer their nets.
proc hold_released {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco_added $inst] && ![$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  return $held
}

proc release_held {held} {
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# Released nets outside the change are kept from repair, so that it buffers only the nets
# of the change: those that an edit touched and those on a pin of a new cell or of a register
# whose logic changed. Released paths met sign-off, and their routed wiring is not to change.
proc hold_untouched_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [odb::dbBoolProperty_find $net eco_touched] ne "NULL"} {
      continue
    }
    set touched 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[eco_added $inst] || [odb::dbBoolProperty_find $inst eco_changed] ne "NULL"} {
        set touched 1
        break
      }
    }
    if {!$touched} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

# Legalizes the new cells around the locked released ones. A released cell that the
# legalizer still shifts goes back to its place, and the new cells are legalized again
# around it.
proc legalize_new_cells {} {
  set cells [lindex $::eco_start 0]
  for {set round 0} {$round < 3} {incr round} {
    set statuses [lock_released]
    detailed_placement
    unlock_released $statuses
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[eco_added $inst] || ![dict exists $cells $name]} {
        continue
      }
      set place [lrange [dict get $cells $name] 1 2]
      if {[$inst getLocation] ne $place} {
        $inst setLocation {*}$place
        incr restored
      }
    }
    puts "released cells put back after legalization: $restored"
    if {!$restored} {
      break
    }
  }
  check_placement -verbose
}

# Every net with a pin on a new cell, and every net whose pins an edit changed, loses its
# wiring and is routed again. All other wiring stays, M8 and M9 with the grid included.
proc route_touched {round} {
  set block [ord::get_db_block]
  set rerouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set touched [expr {[odb::dbBoolProperty_find $net eco_touched] ne "NULL"}]
    foreach iterm [$net getITerms] {
      if {[eco_added [$iterm getInst]]} {
        set touched 1
        break
      }
    }
    if {$touched} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted $net
    }
  }
  puts "round $round, nets routed again: [llength $rerouted]"
  global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/eco_$::eco_step.congestion.rpt
  detailed_route -output_drc $::env(BUILD_DIR)/reports/eco_${::eco_step}_$round.drc -verbose 1
  foreach net $rerouted {
    set property [odb::dbBoolProperty_find $net eco_touched]
    if {$property ne "NULL"} {
      odb::dbProperty_destroy $property
    }
  }
}

# parasitics of the step's wiring, for each of its corners
proc extract {step} {
  extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
  write_spef $::env(BUILD_DIR)/eco_$step.spef
  foreach corner $::eco_corners {
    read_spef -corner $corner $::env(BUILD_DIR)/eco_$step.spef
  }
}
