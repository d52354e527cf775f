foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

# typical corner, clocks propagated through the built tree
set ::env(SIGNOFF_ROLE) typical
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
report_parasitic_annotation
set_cmd_units -time ns

# register outputs, macro and block outputs, wrapped clock gates
# The netlist is flat, so read_saif would find the RTL's nets only at the
# ports. Each register output is set from its RTL bit instead: a register
# keeps its RTL name, with a suffix after "$_" that names the mapped function.
# An instance with an RTL model (SRAM, partition, clock gate wrapper) is looked
# up by instance and pin. Activity on every other net is propagated.
set registers [dict create]
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro] && ![get_property $cell is_memory]} {
    dict set registers [get_full_name $cell] 1
  }
}
set outputs {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set register [dict exists $registers $name]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set port [get_property $pin lib_pin_name]
    if {$register} {
      lappend outputs $pin [regsub {\$_[A-Za-z0-9_]*$} $name {}] [expr {$port eq "QN"}] 1
    } else {
      lappend outputs $pin "$name.$port" 0 0
    }
  }
}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}

proc annotate {path} {
  set activity [dict create]
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    dict set activity [lindex $line 0] [lrange $line 1 2]
  }
  close $stream

  set annotated_ports 0
  foreach port $::inputs {
    set name [get_full_name $port]
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      set_power_activity -input_ports $port -density $density -duty $duty
      incr annotated_ports
    }
  }
  set annotated_registers 0
  set annotated_pins 0
  foreach {pin name inverted register} $::outputs {
    if {[dict exists $activity $name]} {
      lassign [dict get $activity $name] density duty
      if {$inverted} {
        set duty [expr {1.0 - $duty}]
      }
      set_power_activity -pins $pin -density $density -duty $duty
      incr annotated_pins
      incr annotated_registers $register
    }
  }
  return [list $annotated_ports $annotated_registers $annotated_pins]
}

# one report per window
# The second window's table sets the same pins as the first, so it replaces
# every annotation of the first.
set summary [open $::env(POWER_REPORT).annotation w]
foreach window {full idle} path $::env(POWER_TABLES) {
  lassign [annotate $path] port_count register_count pin_count
  report_power -digits 6
  report_power -digits 6 -format json > $::env(POWER_REPORT).$window.json
  puts $summary "$window ports $port_count registers $register_count pins $pin_count"
}
set blocks [llength [get_cells -quiet -filter "ref_name == $::env(POWER_BLOCK)" *]]
puts $summary "design ports [llength $inputs] registers [dict size $registers] nets [llength [get_nets *]] blocks $blocks"
close $summary
