source [file join [file dirname [info script]] clock_common.tcl]
require_env CASE OUTPUT
set block {}

proc read_layout {} {
  require_env DEF
  require_files $::env(DEF)
  read_physical
  read_def $::env(DEF)
  set ::block [ord::get_db_block]
}

proc read_netlist {} {
  require_env NETLIST TOP
  require_files $::env(NETLIST)
  read_physical
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  set ::block [ord::get_db_block]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc swap_cell {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  puts "[$inst getName]: [[$inst getMaster] getName] swapped for $master_name"
  $inst swapMaster $master
}

switch $::env(CASE) {
  weak_leaf {
    # the buffer that drives the most clock sinks, swapped for a small one
    read_layout
    set widest {}
    set widest_sinks 0
    dict for {name kind} [clock_tree_nets $::env(CLOCK_PORT)] {
      set net [$block findNet $name]
      if {$kind ne "leaf" || [clock_pin_kind [[driver $net] getMaster]] ne "buffer"} {
        continue
      }
      set sinks [llength [$net getITerms]]
      if {$sinks > $widest_sinks} {
        set widest $net
        set widest_sinks $sinks
      }
    }
    if {$widest eq ""} {
      error "no leaf buffer found"
    }
    swap_cell [driver $widest] $::env(WEAK_CELL)
    write_def $::env(OUTPUT)
  }
  trunk_m3 {
    # The longest trunk nets, enough of them for a tenth of the trunk's wire, have their
    # wiring on the trunk layers moved to M3 by rewriting the layer names in the DEF.
    # The case is read for wire length only, so the broken connections do not matter.
    require_env TRUNK_LAYERS
    read_layout
    set lengths {}
    set total 0.0
    dict for {name kind} [clock_tree_nets $::env(CLOCK_PORT)] {
      if {$kind ne "trunk"} {
        continue
      }
      set um 0.0
      dict for {layer length} [wire_by_layer [$block findNet $name]] {
        set um [expr {$um + $length}]
      }
      lappend lengths [list $name $um]
      set total [expr {$total + $um}]
    }
    set moved_nets {}
    set moved_um 0.0
    foreach entry [lsort -real -decreasing -index 1 $lengths] {
      if {$moved_um >= 0.1 * $total} {
        break
      }
      lappend moved_nets [lindex $entry 0]
      set moved_um [expr {$moved_um + [lindex $entry 1]}]
    }
    if {![llength $moved_nets]} {
      error "no trunk net found"
    }
    puts [format "%d trunk nets of %.1f um in all moved to M3: %s" [llength $moved_nets] $moved_um $moved_nets]
    set layer_pattern "(ROUTED|NEW)\\s+([join $::env(TRUNK_LAYERS) |])\\M"
    set in [open $::env(DEF)]
    set out [open $::env(OUTPUT) w]
    set inside 0
    set moved 0
    while {[gets $in line] >= 0} {
      if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
        set inside [expr {$name in $moved_nets}]
      }
      if {$inside && [regsub $layer_pattern $line {\1 M3} line]} {
        # a via at the end of a moved path no longer fits its layer and is dropped
        regsub {\s+[A-Za-z][A-Za-z0-9_]*(\s*;)?\s*$} $line {\1} line
        incr moved
      }
      puts $out $line
    }
    close $in
    close $out
    if {!$moved} {
      error "the moved nets have no routing on $::env(TRUNK_LAYERS) in $::env(DEF)"
    }
  }
  slow_feed {
    # The buffers on the clock path to one instance's clock pin swapped for a delay cell:
    # those that serve that pin alone (PATH_SCOPE own), or every one back to the port (PATH_SCOPE all).
    require_env FEED_PIN PATH_SCOPE DELAY_CELL
    read_netlist
    lassign [split $::env(FEED_PIN) /] inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "no instance $inst_name"
    }
    set net [[$inst findITerm $pin_name] getNet]
    set swapped 0
    while {$net ne "NULL"} {
      set buffer {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [clock_pin_kind [[$iterm getInst] getMaster]] eq "buffer"} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq ""} {
        break
      }
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$::env(PATH_SCOPE) eq "own" && $loads > 1 && $swapped} {
        break
      }
      swap_cell $buffer $::env(DELAY_CELL)
      incr swapped
      set net NULL
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    if {!$swapped} {
      error "no buffer drives $::env(FEED_PIN)"
    }
    write_verilog $::env(OUTPUT)
  }
  default {
    error "unknown case $::env(CASE)"
  }
}
