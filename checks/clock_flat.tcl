source [file join [file dirname [info script]] clock_common.tcl]
require_env CORNER TOP PARTITION TOP_NETLIST TOP_SPEF PARTITION_NETLIST PARTITION_SPEF SDC CLOCK
set corner $::env(CORNER)
set clock $::env(CLOCK)
require_files $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)

# flat hierarchy
# The partition's netlist replaces its timing view, so the kit's libraries are read alone.
read_libraries $corner
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
read_spef $::env(TOP_SPEF)
set partitions [get_cells -filter "ref_name == $::env(PARTITION)" *]
if {![llength $partitions]} {
  error "$::env(TOP_NETLIST) holds no instance of $::env(PARTITION)"
}
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# The constraints are read as before the tree and the clocks propagated after, because the
# reference pin of the port budgets falls inside a partition, which the flat netlist refuses.
# Port budgets do not move clock arrival.
read_mode_constraints $::env(SDC) $corner 0
set_propagated_clock [all_clocks]
set unannotated [unannotated_clock_drivers]
if {[llength $unannotated]} {
  error "[llength $unannotated] clock drivers have no parasitics, for example [lindex $unannotated 0]"
}

# latest arrival at every register and SRAM clock pin, on the edge that it captures on
set arrivals {}
foreach edge {rise fall} {
  foreach pin [all_registers -clock_pins -${edge}_clock $clock] {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || $arrival < 0.0 || $arrival > 1e6} {
      error "no arrival of $clock at [get_full_name $pin]"
    }
    lappend arrivals [list [get_full_name $pin] $arrival]
  }
}
if {![llength $arrivals]} {
  error "$clock reaches no register"
}
set arrivals [lsort -real -index 1 $arrivals]

# spread by partition
set groups [concat [lmap partition $partitions {get_full_name $partition}] top]
foreach group $groups {
  set earliest($group) {}
  set latest($group) {}
  set sinks($group) 0
}
foreach entry $arrivals {
  lassign $entry name arrival
  set group top
  foreach partition $partitions {
    if {[string first "[get_full_name $partition]/" $name] == 0} {
      set group [get_full_name $partition]
      break
    }
  }
  incr sinks($group)
  if {$earliest($group) eq ""} {
    set earliest($group) $arrival
  }
  set latest($group) $arrival
}
puts "$clock arrival at registers and SRAMs, $corner, late derates included (ps):"
puts [format "  %-24s %9s %7s %9s %9s %7s" group "clock pin" sinks earliest latest spread]
foreach group $groups {
  set pin_arrival ""
  if {$group ne "top"} {
    set pin_arrival [format %.1f [get_property [get_pins $group/$clock] arrival_max_rise]]
  }
  if {$sinks($group)} {
    puts [format "  %-24s %9s %7d %9.1f %9.1f %7.1f" $group $pin_arrival $sinks($group) $earliest($group) \
      $latest($group) [expr {$latest($group) - $earliest($group)}]]
  } else {
    puts [format "  %-24s %9s %7d" $group $pin_arrival 0]
  }
}

lassign [lindex $arrivals 0] first_pin first_arrival
lassign [lindex $arrivals end] last_pin last_arrival
puts [format "figure clock_insertion %s %.1f %d_sinks latest_at %s" $corner $last_arrival [llength $arrivals] $last_pin]
puts [format "figure clock_skew %s %.1f %.1f_at_%s %.1f_at_%s" $corner [expr {$last_arrival - $first_arrival}] \
  $first_arrival $first_pin $last_arrival $last_pin]
