set input netlist
source [file join $::env(FLOW_DIR) dtl_partition setup.tcl]
source [file join $::env(FLOW_DIR) common scan.tcl]
source [file join $::env(FLOW_DIR) common pins.tcl]
set block [ord::get_db_block]

# outline
# The core stops 0.54 um short of the west and east edges. Rails that reach the die edge
# would become supply pins there, and the partition is to be fed over its M6 straps alone.
set width 114.48
set height 316.71
set margin 0.54
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin 0 [expr {$width - $margin}] $height]
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]

# sram columns
# Lane 0 stands on the west edge and lane 1 on the east. The four state banks are stacked from
# the south, where the beats and the lane logic are, and the two calibration banks from the
# north, beside the linearizer. The west column is mirrored so that every pin edge faces the
# logic in the middle. Macro origins sit on the M4 track pitch, which puts the pins on tracks,
# and the 1.2 um gaps between banks lie inside the keep-outs.
set sram_width 16.72
set sram_height 42.0
set sram_pitch 43.2
set sram_south 6.0
set sram_north [expr {0.048 * floor(($height - 6.0 - $sram_height - $sram_pitch) / 0.048)}]
foreach inst [instances_of fakeram_256x64] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {lane\[?([0-9]+)} $name -> lane] || ![regexp {(state|cal)_banks.*bank\[?([0-9]+)} $name -> kind bank]} {
    error "cannot tell lane and bank of $name"
  }
  if {$kind eq "state"} {
    set y [expr {$sram_south + $bank * $sram_pitch}]
  } else {
    set y [expr {$sram_north + $bank * $sram_pitch}]
  }
  if {$lane == 0} {
    set x $margin
    $inst setOrient MY
  } else {
    set x [expr {$width - $margin - $sram_width}]
    $inst setOrient R0
  }
  $inst setLocation [microns $x] [microns $y]
  $inst setPlacementStatus FIRM
  puts [format "%-55s lane %d %-5s bank %d at %7.3f %7.3f %s" $name $lane $kind $bank $x $y [$inst getOrient]]
}

# keep-outs and taps
set keepout 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $keepout -halo_width_y $keepout

source [file join $::env(FLOW_DIR) dtl_partition pdn.tcl]

# pins
# The clock enters at the centre of the north edge. Results sit beside it, lane 0 west and
# lane 1 east, with configuration further west and scan further east. Beats enter at the
# south centre, the readings of lane 0 (even) west of the controls and of lane 1 (odd) east.
set centre [expr {$width / 2}]
set logic_west [expr {$margin + $sram_width + $keepout}]
set logic_east [expr {$width - $margin - $sram_width - $keepout}]
place_pin_row core_clk north [expr {$centre - 0.6}] [expr {$centre + 0.6}] M5
place_pin_row [concat cfg_valid cfg_ack [bits cfg_addr 0 11] [bits cfg_data 0 63]] north $logic_west [expr {$centre - 12}] M5
place_pin_row [concat res_valid res_sof [bits res_data 0 15]] north [expr {$centre - 11}] [expr {$centre - 1}] M5
place_pin_row [concat [bits res_data 16 31] [bits part_flag 0 3]] north [expr {$centre + 1}] [expr {$centre + 11}] M5
place_pin_row [concat scan_en test_mode [bits scan_in 0 7] [bits scan_out 0 7]] north [expr {$centre + 12}] $logic_east M5

set even {}
set odd {}
for {set reading 0} {$reading < 8} {incr reading} {
  set field [bits beat_data [expr {6 * $reading}] [expr {6 * $reading + 5}]]
  if {$reading % 2 == 0} {
    set even [concat $even $field]
  } else {
    set odd [concat $odd $field]
  }
}
place_pin_row $even south [expr {$centre - 20}] [expr {$centre - 4}] M5
place_pin_row {core_rst_n wake beat_valid beat_sof beat_resync beat_empty} south [expr {$centre - 3}] [expr {$centre + 3}] M5
place_pin_row $odd south [expr {$centre + 4}] [expr {$centre + 20}] M5

# scan
puts "scan flops swapped: [swap_scan_flops scan_en]"
puts "clock gates on test_mode: [connect_gate_test_enable test_mode]"
read_sdc $::env(SDC)

report_stage floorplan
save_stage floorplan
