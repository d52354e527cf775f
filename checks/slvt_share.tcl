source [file join [file dirname [info script]] .. flow common kit.tcl]

foreach name {LEVEL DEF LIMIT} {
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

# count by threshold voltage
# Fill, decap and tap cells carry no logic and are left out of the count.
set counts {R 0 L 0 SL 0}
set physical 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    error "cannot tell the threshold voltage of [$master getName]"
  }
  dict incr counts $flavour
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  error "$::env(DEF) holds no standard cells"
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts "$::env(LEVEL): $cells standard cells, [dict get $counts R] RVT, [dict get $counts L] LVT, [dict get $counts SL] SLVT"
puts "$::env(LEVEL): $physical fill, decap and tap cells and $macros macros left out"
set line "SLVT share of $::env(LEVEL) [format %.2f $share]%, target at most $::env(LIMIT)%"
if {$share > $::env(LIMIT)} {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"
