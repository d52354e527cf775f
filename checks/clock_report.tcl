source [file join [file dirname [info script]] clock_common.tcl]
require_env LEVEL CORNER SDC DEF SPEF SDC_OUTPUT SRAM_CELLS
set level $::env(LEVEL)
read_level $::env(DEF) $::env(SPEF) $::env(CORNER)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(DEF) holds [$block getName], not $level"
}

# constraints as the timer holds them
# Each mode and corner gets a session of its own, because a second read_sdc keeps what the
# first one set and the port budgets' reference pins cannot be unset.
read_mode_constraints $::env(SDC) $::env(CORNER)
file mkdir [file dirname $::env(SDC_OUTPUT)]
write_sdc -no_timestamp $::env(SDC_OUTPUT)
puts "constraints written to $::env(SDC_OUTPUT)"

if {![info exists ::env(TRUNK_OUTPUT)] || $::env(TRUNK_OUTPUT) eq ""} {
  exit
}

# macros, the SRAM always named
set macros {}
foreach name $::env(SRAM_CELLS) {
  dict set macros $name 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr macros [$master getName]
  }
}
set lines {}
dict for {name count} $macros {
  lappend lines [format "instances %s %d" $name $count]
}

# trunk and leaf wire by layer
foreach port [lsort -unique [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]] {
  set count [dict create trunk 0 leaf 0]
  set length {}
  set unrouted [dict create trunk 0 leaf 0]
  dict for {name kind} [clock_tree_nets $port] {
    dict incr count $kind
    set wire [wire_by_layer [$block findNet $name]]
    if {![dict size $wire]} {
      dict incr unrouted $kind
    }
    dict for {layer um} $wire {
      dict set length $kind $layer [expr {$um + ([dict exists $length $kind $layer] ? [dict get $length $kind $layer] : 0.0)}]
    }
  }
  if {[dict get $unrouted trunk] || [dict get $unrouted leaf]} {
    error [format "%s: %d of %d trunk nets and %d of %d leaf nets have no routed wire" $port \
      [dict get $unrouted trunk] [dict get $count trunk] [dict get $unrouted leaf] [dict get $count leaf]]
  }
  if {![dict exists $length trunk]} {
    error "$port has no trunk wire"
  }
  foreach kind {trunk leaf} {
    lappend lines [format "nets %s %s %d" $port $kind [dict get $count $kind]]
    if {[dict exists $length $kind]} {
      dict for {layer um} [dict get $length $kind] {
        lappend lines [format "wire %s %s %s %.3f" $port $kind $layer $um]
      }
    }
  }
}
set channel [open $::env(TRUNK_OUTPUT) w]
puts $channel [join $lines "\n"]
close $channel
puts "clock tree wire written to $::env(TRUNK_OUTPUT)"
