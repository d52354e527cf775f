source [file join [file dirname [info script]] .. flow common kit.tcl]

foreach name {LEVEL NETLIST LIMIT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file readable $::env(NETLIST)]} {
  error "cannot read $::env(NETLIST)"
}
read_physical
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
set block [ord::get_db_block]

# The source of a clock net is found by walking back through buffers and
# inverters. It is a clock gate, a port or some other cell.
proc clock_source {net} {
  set path {}
  while {1} {
    if {[dict exists $::sources $net]} {
      set source [dict get $::sources $net]
      break
    }
    lappend path $net
    if {[llength [$net getBTerms]]} {
      set source port
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set source undriven
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set source gate
      break
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      set source $master
      break
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      set source undriven
      break
    }
    set net $input
  }
  foreach step $path {
    dict set ::sources $step $source
  }
  return $source
}

# flops by clock source
set sources {}
set flops 0
set gated 0
set ungated {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  set net [[$inst findITerm CLK] getNet]
  set source [expr {$net eq "NULL" ? "undriven" : [clock_source $net]}]
  if {$source eq "gate"} {
    incr gated
  } else {
    dict lappend ungated $source [$inst getName]
  }
}
if {$flops == 0} {
  error "$::env(NETLIST) holds no flops"
}

dict for {source names} $ungated {
  puts "[llength $names] flops clocked from $source without a clock gate, such as [lindex $names 0]"
}
set share [expr {100.0 * $gated / $flops}]
set line "gated flops of $::env(LEVEL) $gated of $flops ([format %.2f $share]%), target at least $::env(LIMIT)%"
if {$share < $::env(LIMIT)} {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"
