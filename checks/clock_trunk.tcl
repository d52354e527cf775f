source [file join [file dirname [info script]] clock_common.tcl]
require_env LEVEL DEF SDC_FILES TRUNK_CLOCK TRUNK_LAYERS
set level $::env(LEVEL)
require_files $::env(DEF)
read_libraries SS
read_physical
read_def $::env(DEF)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "$::env(DEF) holds [$block getName], not $level"
}
read_mode_constraints [lindex $::env(SDC_FILES) 0] SS

# trunk and leaf wire by layer
puts "The trunk of a clock is every net of its tree from the clock port down to the inputs of the"
puts "last buffer level, that is every net that drives only buffers and inverters. Leaf nets, which"
puts "drive a register, SRAM, partition or clock gate clock pin, are listed apart and not judged."
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
  }
}
foreach port [lsort -unique [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]] {
  set length [dict create trunk {} leaf {}]
  set count [dict create trunk 0 leaf 0]
  set unrouted {}
  dict for {name kind} [clock_tree_nets $port] {
    dict incr count $kind
    set wire [wire_by_layer [$block findNet $name]]
    if {![dict size $wire]} {
      lappend unrouted $name
    }
    dict for {layer um} $wire {
      dict set length $kind $layer [expr {$um + ([dict exists $length $kind $layer] ? [dict get $length $kind $layer] : 0.0)}]
    }
  }
  if {[llength $unrouted]} {
    error "$port: [llength $unrouted] nets of the tree have no routed wire, for example [lindex $unrouted 0]"
  }

  set total [dict create trunk 0.0 leaf 0.0]
  foreach kind {trunk leaf} {
    dict for {layer um} [dict get $length $kind] {
      dict set total $kind [expr {[dict get $total $kind] + $um}]
    }
  }
  puts ""
  puts [format "%s tree: %d trunk nets, %d leaf nets" $port [dict get $count trunk] [dict get $count leaf]]
  puts [format "  %-6s %12s %8s %12s %8s" layer "trunk (um)" share "leaf (um)" share]
  foreach layer $layers {
    set row [list $layer]
    foreach kind {trunk leaf} {
      set um [expr {[dict exists $length $kind $layer] ? [dict get $length $kind $layer] : 0.0}]
      set share [expr {[dict get $total $kind] > 0 ? 100.0 * $um / [dict get $total $kind] : 0.0}]
      lappend row $um $share
    }
    if {[lindex $row 1] > 0 || [lindex $row 3] > 0} {
      puts [format "  %-6s %12.1f %7.2f%% %12.1f %7.2f%%" {*}$row]
    }
  }
  puts [format "  %-6s %12.1f %8s %12.1f" total [dict get $total trunk] "" [dict get $total leaf]]

  if {$port eq $::env(TRUNK_CLOCK)} {
    if {[dict get $total trunk] <= 0.0} {
      error "$port has no trunk wire"
    }
    set on_trunk_layers 0.0
    foreach layer $::env(TRUNK_LAYERS) {
      if {[dict exists $length trunk $layer]} {
        set on_trunk_layers [expr {$on_trunk_layers + [dict get $length trunk $layer]}]
      }
    }
    set trunk_share [expr {100.0 * $on_trunk_layers / [dict get $total trunk]}]
  }
}
if {![info exists trunk_share]} {
  error "no clock is defined on $::env(TRUNK_CLOCK)"
}

# derates in effect
# Each derate and setup uncertainty that a constraint file sets is recorded as it is applied,
# since the timer has no command that reports them back.
# The record is kept outside the global namespace, whose variables are put back after each
# constraint file.
namespace eval derates {
  variable applied {}
}
rename set_timing_derate apply_timing_derate
rename set_clock_uncertainty apply_clock_uncertainty
proc object_names {objects} {
  return [join [lmap object $objects {expr {[catch {get_name $object} name] ? $object : $name}}] ,]
}
proc set_timing_derate {args} {
  set words {}
  set objects {}
  foreach arg $args {
    if {[string match -* $arg]} {
      lappend words [string range $arg 1 end]
    } elseif {[string is double -strict $arg]} {
      set value $arg
    } else {
      set objects [object_names $arg]
    }
  }
  set key [string map {_delay ""} [join [concat $objects $words] " "]]
  dict set ::derates::applied $key [format %.2f $value]
  apply_timing_derate {*}$args
}
proc set_clock_uncertainty {args} {
  if {[lsearch $args -setup] >= 0} {
    set value [lindex [lsearch -inline -all -regexp $args {^[0-9.]+$}] 0]
    dict set ::derates::applied "setup uncertainty [object_names [lindex $args end]]" [format %.1f $value]
  }
  apply_clock_uncertainty {*}$args
}

set columns {}
set settings {}
foreach sdc $::env(SDC_FILES) {
  foreach corner {SS TT FF} {
    set ::derates::applied {}
    read_mode_constraints $sdc $corner
    set column "[string map [list ${level}_ ""] [file rootname [file tail $sdc]]]/[corner_role $corner]"
    lappend columns $column
    dict set settings $column $::derates::applied
  }
}

# OCV is the same on cells and nets, so a late cell derate above the late net derate is aging.
# At the fast corner aging is carried as setup uncertainty above that of the slow corner.
foreach column $columns {
  set applied [dict get $settings $column]
  foreach kind {data clock} {
    if {[dict exists $applied "late cell $kind"] && [dict exists $applied "late net"]} {
      dict set settings $column "aging, late $kind cells" \
        [format %.2f [expr {[dict get $applied "late cell $kind"] - [dict get $applied "late net"]}]]
    }
  }
  set slow "[lindex [split $column /] 0]/slow"
  dict for {key value} $applied {
    if {[string match "setup uncertainty *" $key] && [dict exists $settings $slow $key]} {
      dict set settings $column "aging, $key" [format %.1f [expr {$value - [dict get $settings $slow $key]}]]
    }
  }
}
set keys {}
foreach column $columns {
  lappend keys {*}[dict keys [dict get $settings $column]]
}
puts ""
puts "derates and setup uncertainty (ps) in effect, by constraint file and sign-off role"
puts [format "  %-34s%s" "" [join [lmap column $columns {format %-14s $column}] ""]]
foreach key [lsort -unique $keys] {
  set row {}
  foreach column $columns {
    if {[dict exists $settings $column $key]} {
      lappend row [format %-14s [dict get $settings $column $key]]
    } else {
      lappend row [format %-14s -]
    }
  }
  puts [format "  %-34s%s" $key [join $row ""]]
}
if {![llength $keys]} {
  error "the constraint files set no derate"
}

puts ""
puts [format "figure trunk_layers %s %.2f %s_on_%s" $level $trunk_share $::env(TRUNK_CLOCK) [join $::env(TRUNK_LAYERS) -]]
