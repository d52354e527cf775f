source [file join [file dirname [info script]] .. flow common kit.tcl]

foreach name {LEVEL DEF LOW HIGH} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file readable $::env(DEF)]} {
  error "cannot read $::env(DEF)"
}
read_physical
read_def $::env(DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $::env(LEVEL)} {
  error "$::env(DEF) holds no design $::env(LEVEL)"
}
set unit [expr {double([$block getDbUnitsPerMicron])}]

# areas by kind
# Utilization counts standard cells, taps and macros over the core. Fill and
# decap cells only occupy what is left, so they are left out.
set areas {cells 0.0 taps 0.0 macros 0.0 fill 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set kind fill
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $unit / $unit}]
if {$core_area <= 0} {
  error "$::env(DEF) has no core"
}

dict for {kind area} $areas {
  puts [format "%-7s %10.1f um2" $kind $area]
}
puts [format "%-7s %10.1f um2, %.2f by %.2f um" core $core_area [expr {[$core dx] / $unit}] [expr {[$core dy] / $unit}]]
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
set line "utilization of $::env(LEVEL) [format %.2f $utilization]%, target $::env(LOW) to $::env(HIGH)%"
if {$utilization < $::env(LOW) || $utilization > $::env(HIGH)} {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"
