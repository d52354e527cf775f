# Writes a netlist that the gated-flop check must reject: every clock gate of
# the level is bypassed, so its loads hang on the gate's own clock input.
#   LEVEL=dtl_partition NETLIST=build/dtl_partition/final.v OUT=... openroad -no_init -exit tests/cases/gated_flops_bypass.tcl
source [file join [file dirname [info script]] .. .. flow common kit.tcl]
read_physical
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
set block [ord::get_db_block]

set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$clock eq "NULL" || $gated eq "NULL"} {
    continue
  }
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  incr bypassed
}
if {$bypassed == 0} {
  error "$::env(NETLIST) has no clock gate to bypass"
}
puts "$bypassed clock gates bypassed"
write_verilog $::env(OUT)
