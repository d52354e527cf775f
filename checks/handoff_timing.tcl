source [file join [file dirname [info script]] clock_common.tcl]
require_env SESSION LEVEL CORNER SDC OUT THREADS
set_thread_count $::env(THREADS)

# Port figures: slack at each input, arrival at each output, late and early, in ps.
proc write_figures {ports name} {
  set channel [open [file join $::env(OUT) $name] w]
  foreach port [lsort -unique $ports] {
    set object [get_ports $port]
    if {[get_property $object direction] eq "input"} {
      set late [get_property $object slack_max]
      set early [get_property $object slack_min]
      set kind slack
    } else {
      set late [get_property $object arrival_max]
      set early [get_property $object arrival_min]
      set kind arrival
    }
    foreach value [list $late $early] side {late early} {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        set figure($side) none
      } else {
        set figure($side) [format %.3f $value]
      }
    }
    puts $channel "$port $kind $figure(late) $figure(early)"
  }
  close $channel
}

# standalone constraints, one command a line
require_files $::env(SDC)
set channel [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set environment {}
set delays {}
set ports {}
foreach line [split $text "\n"] {
  set command [string trim $line]
  if {$command eq "" || [string match #* $command]} {
    continue
  }
  if {![regexp {^set_(input|output)_delay } $command]} {
    lappend environment $command
    continue
  }
  if {![regexp {\[get_ports \{([^\}]+)\}\]$} $command -> port]} {
    error "unparsed port delay: $command"
  }
  lappend delays $command
  lappend ports $port
}

switch $::env(SESSION) {
  layout {
    # level's own timing
    # The final database with its parasitics and the standalone constraints, as handed off.
    require_env DATABASE SPEF
    read_libraries $::env(CORNER)
    read_db $::env(DATABASE)
    read_spef $::env(SPEF)
    read_sdc $::env(SDC)
    write_figures $ports layout.figures

    # A timing view cannot hold a budget that counts from a pin inside it. Each budget with a
    # reference pin is restated against its clock alone, with that pin's clock arrival added
    # (late for an input's max and an output's min, early for the others), so that the view
    # is timed against the same times at the ports.
    set plain {}
    foreach command $delays {
      if {![regexp {^(set_(input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $command -> verb direction value middle pin rest]} {
        lappend plain $command
        continue
      }
      if {![regexp -- {-(min|max) } "$middle " -> bound]} {
        error "port delay without -min or -max: $command"
      }
      set side [expr {($direction eq "input") == ($bound eq "max") ? "max" : "min"}]
      set arrival [get_property [get_pins $pin] arrival_${side}_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "no clock arrival at $pin"
      }
      if {$direction eq "input"} {
        set value [expr {$value + $arrival}]
      } else {
        set value [expr {$value - $arrival}]
      }
      lappend plain [format "%s %.4f %s %s" $verb $value $middle $rest]
    }
    set channel [open [file join $::env(OUT) ports.sdc] w]
    puts $channel [join $plain "\n"]
    close $channel
  }
  view {
    # The timing view under a wrapper with the level's ports, timed as the level above times
    # it: the same clocks, drivers, loads, case analysis, port exceptions, budgets and global
    # derates. Its delay arcs are written without derates, and its checks already hold the
    # derated paths inside. Commands that name objects inside the level are left out.
    require_env VIEW NETLIST
    read_libraries $::env(CORNER)
    read_liberty $::env(VIEW)
    require_files $::env(NETLIST)
    set channel [open $::env(NETLIST)]
    set names {}
    set declarations {}
    while {[gets $channel line] >= 0 && ![regexp {^\s*wire\s} $line]} {
      if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> dir range name]} {
        lappend names $name
        lappend declarations "  $dir $range$name;"
      }
    }
    close $channel
    set wrapper [file join $::env(OUT) wrapper.v]
    set channel [open $wrapper w]
    puts $channel "module handoff_wrapper ([join $names {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  $::env(LEVEL) u_view ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design handoff_wrapper

    set kept {}
    foreach command $environment {
      if {![regexp {^current_design\s} $command] && ![regexp {get_(cells|pins|nets|lib_cells|lib_pins)\s} $command]} {
        lappend kept $command
      }
    }
    set outside [file join $::env(OUT) outside.sdc]
    set channel [open $outside w]
    puts $channel [join $kept "\n"]
    close $channel
    read_sdc $outside
    read_sdc [file join $::env(OUT) ports.sdc]
    write_figures $ports view.figures
  }
  default {
    error "unknown session $::env(SESSION)"
  }
}
puts "session $::env(SESSION) done"
