source [file join $::env(FLOW_DIR) common kit.tcl]
set_thread_count $::env(THREADS)
read_db [file join $::env(BUILD_DIR) final.odb]

# physical-only cells
# Fill, decap and tap cells are the masters without a signal pin.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || $name in $physical} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
  }
}
puts "physical-only cells: [lsort $physical]"

write_verilog -remove_cells $physical [file join $::env(OUT) $::env(LEVEL).v]
write_verilog -include_pwr_gnd [file join $::env(OUT) $::env(LEVEL)_physical.v]
