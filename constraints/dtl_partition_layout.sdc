source [file join [file dirname [info script]] dtl_partition_func.sdc]

# sram, as laid out
# The partition was placed, clocked, routed and repaired with the SRAM at 0.90 early and
# 1.15 late, without its on-chip variation. Its layout stages read these constraints so that
# the layout rebuilds as released. Sign-off, the views and the checks time that layout with
# the functional constraints.
set sram [get_lib_cells -quiet */fakeram_256x64]
if {[llength $sram]} {
  set_timing_derate -early -cell_delay 0.90 $sram
  set_timing_derate -late -cell_delay 1.15 $sram
}
