# Port budgets of the flat chip for the repairs of the flag mask ECO. The procedures are those
# of the released top's ECO stage (flow/katherine_dtl/eco.tcl), with the corner of the hold
# shift as an argument; that stage stays as it is, so that the release rebuilds. The ECO's
# repairs need them too, since its command paths from the input ports meet the top's own
# budgets but not the flat chip's, which are later by the distance between the two mean clock
# arrivals.

# port budgets of the flat chip
# Flat across the hierarchy, the port budgets follow the mean clock arrival of every register
# of the chip, the partitions' included, and not that of the top's own registers. The repairs
# therefore see the core clock's input budgets later, and its outputs' hold longer, by the
# distance between the two means at the slow and at the fast corner. A partition register's
# flat arrival is the arrival at its instance's clock pin plus the mean arrival inside the
# partition, which its views stage writes for each corner. The scan ports keep their budgets.
proc midway_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in $corner: $text"
  }
  expr {($early + $late) / 2.0}
}

proc rising_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "no rising slew at [get_full_name $pin] in $corner: $text"
  }
  return $slew
}

# mean arrival inside the partition at a slew at its clock pin, between the written slews
proc partition_arrival {table slew} {
  set points [lsort -real -index 0 $table]
  lassign [lindex $points 0] low_slew low_mean
  if {$slew < $low_slew || $slew > [lindex $points end 0]} {
    error "a clock slew of $slew ps lies outside the partition's table"
  }
  foreach point [lrange $points 1 end] {
    lassign $point high_slew high_mean
    if {$slew <= $high_slew} {
      return [expr {$low_mean + ($high_mean - $low_mean) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
    }
    lassign $point low_slew low_mean
  }
}

proc flat_mean_arrival {clock corner} {
  set top_count 0
  set top_sum 0.0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property [get_lib_cells -of_objects $cell] is_clock_gate]} {
      continue
    }
    incr top_count
    set top_sum [expr {$top_sum + [midway_arrival $pin $clock $corner]}]
  }
  set file [file join $::env(PARTITION_VIEWS) dtl_partition_$corner.arrival]
  set channel [open $file]
  set table {}
  while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq $clock} {
      set count [lindex $line 1]
      lappend table [lrange $line 2 3]
    }
  }
  close $channel
  if {[llength $table] < 2 || !$top_count} {
    error "no arrival of $clock at the top's registers or in $file"
  }
  set flat_count $top_count
  set flat_sum $top_sum
  foreach partition [get_cells -hierarchical -filter "ref_name == dtl_partition"] {
    set pin [get_pins -of_objects $partition -filter "name == $clock"]
    set inside [partition_arrival $table [rising_slew $pin $corner]]
    set flat_count [expr {$flat_count + $count}]
    set flat_sum [expr {$flat_sum + $count * ([midway_arrival $pin $clock $corner] + $inside)}]
  }
  set top_mean [expr {$top_sum / $top_count}]
  set flat_mean [expr {$flat_sum / $flat_count}]
  puts [format "%s at %s: mean arrival %.1f ps at the top's %d registers, %.1f ps flat at %d" \
    $clock $corner $top_mean $top_count $flat_mean $flat_count]
  return $flat_mean
}

# This session's budgets count from the reference pin that the constraints chose over both
# corners, so each shift is the flat mean less that pin's arrival at its corner.
proc eco_repair_budgets {{hold_corner FF}} {
  set written [file join $::env(BUILD_DIR) eco_written.sdc]
  write_sdc $written
  set channel [open $written]
  set lines [split [read $channel] "\n"]
  close $channel
  set budgets {}
  set references {}
  foreach line $lines {
    if {[string match "*scan_*" $line] || ![string match "* -clock \\\[get_clocks {core_clk}\\\] *" $line]} {
      continue
    }
    lappend budgets $line
    if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> reference]} {
      lappend references $reference
    }
  }
  set references [lsort -unique $references]
  if {[llength $references] != 1} {
    error "the core clock's port budgets name [llength $references] reference pins, not one"
  }
  set reference [get_pins $references]
  set input_shift [expr {[flat_mean_arrival core_clk SS] - [midway_arrival $reference core_clk SS]}]
  set hold_shift [expr {[flat_mean_arrival core_clk $hold_corner] - [midway_arrival $reference core_clk $hold_corner]}]
  puts [format "repair budgets: core_clk inputs %.1f ps later (SS), outputs' hold %.1f ps longer (%s), from %s" \
    $input_shift $hold_shift $hold_corner $references]

  set count 0
  foreach line $budgets {
    if {[regexp {^set_input_delay ([-0-9.]+) (.* -max .*)$} $line -> value rest]} {
      eval set_input_delay [expr {$value + $input_shift}] $rest
      incr count
    } elseif {[regexp {^set_output_delay ([-0-9.]+) (.* -min .*)$} $line -> value rest]} {
      eval set_output_delay [expr {$value - $hold_shift}] $rest
      incr count
    }
  }
  if {!$count} {
    error "no port budget of core_clk was found to tighten"
  }
  puts "repair budgets: $count port delays tightened"
}
