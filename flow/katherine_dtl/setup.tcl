source [file join $::env(FLOW_DIR) common kit.tcl]
source [file join $::env(FLOW_DIR) common stage.tcl]
set_thread_count $::env(THREADS)

if {![info exists corners]} {
  set corners SS
}
read_libraries $corners

if {$input eq "netlist"} {
  read_physical
  read_verilog $::env(NETLIST)
  link_design katherine_dtl
} else {
  read_db $::env(BUILD_DIR)/$input.odb
}

source [file join $::env(PLATFORM_DIR) setRC.tcl]

# constraints and routing layers, once the floorplan has made the tracks and swapped the flops
# Over the partitions, which block M1 to M6, signals can only take M7.
if {$input ne "netlist"} {
  read_sdc $::env(SDC)
  set_routing_layers -signal M2-M7 -clock M4-M7
}
