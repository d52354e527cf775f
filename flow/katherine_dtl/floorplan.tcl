set input netlist
source [file join $::env(FLOW_DIR) katherine_dtl setup.tcl]
source [file join $::env(FLOW_DIR) common scan.tcl]
source [file join $::env(FLOW_DIR) common pins.tcl]
set block [ord::get_db_block]

# outline
# The six partitions stand in one row in channel order from the west, 8.64 um apart, between
# a 24.3 um strip in the south for the crossing FIFOs and one in the north for the command,
# configuration, merge and safety logic. The outline follows from the partition's size. The
# core stops 1.08 um inside the die, so that no strap or rail reaches the edge and turns into
# a supply pin, since the top is fed at its bumps only. Partition origins sit on 0.432 um, a
# multiple of the site and of the M5 pitch, so the partitions' pins land on the top's tracks.
set partitions {}
foreach inst [instances_of dtl_partition] {
  if {![regexp {part\[?([0-9]+)} [string map {\\ ""} [$inst getName]] -> index]} {
    error "cannot tell the channel of [$inst getName]"
  }
  dict set partitions $index $inst
}
set master [[dict get $partitions 0] getMaster]
set partition_width [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
set partition_height [expr {[$master getHeight] / double([$block getDbUnitsPerMicron])}]
set channel 8.64
set side 7.776
set south_strip 24.3
set north_strip 24.3
set margin 1.08
set width [expr {2 * $side + 6 * $partition_width + 5 * $channel}]
set height [expr {$south_strip + $partition_height + $north_strip}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]

# partitions
foreach index [lsort -integer [dict keys $partitions]] {
  set inst [dict get $partitions $index]
  set x [expr {$side + $index * ($partition_width + $channel)}]
  $inst setOrient R0
  $inst setLocation [microns $x] [microns $south_strip]
  $inst setPlacementStatus FIRM
  dict set partition_x $index $x
}

# keep-outs and taps
# Rows stay in the channels, 0.54 um clear of the partitions, because signals between the
# two strips cross 317 um and need repeaters on the way. Every row segment ends in taps.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.27

source [file join $::env(FLOW_DIR) katherine_dtl pdn.tcl]

# pins
# Each readout channel enters under its own partition, with the readout clock and reset in
# the middle beside the shared pointers. On the north edge each partition's two output slots
# leave above it, and the command stream, flags, clock and core reset take the middle.
for {set part 0} {$part < 6} {incr part} {
  set x [dict get $partition_x $part]
  set from [expr {$x + 10}]
  set to [expr {$x + $partition_width - 10}]
  place_pin_row [concat "rd_valid\[$part\]" "rd_sof\[$part\]" [bits rd_data [expr {48 * $part}] [expr {48 * $part + 47}]]] south $from $to M5
  if {$part == 2} {
    set to [expr {$x + $partition_width / 2}]
  }
  if {$part == 3} {
    set from [expr {$x + $partition_width / 2}]
  }
  place_pin_row [bits out_data [expr {32 * $part}] [expr {32 * $part + 31}]] north $from $to M5
}
set middle_west [expr {[dict get $partition_x 2] + $partition_width / 2 + 2}]
set middle_east [expr {[dict get $partition_x 3] + $partition_width / 2 - 2}]
place_pin_row {rd_clk rd_rst_n} south [expr {$width / 2 - 2}] [expr {$width / 2 + 2}] M5
place_pin_row [concat out_valid out_sof [bits safety_flag 0 7] core_rst_n] north $middle_west [expr {$width / 2 - 1}] M5
place_pin_row core_clk north [expr {$width / 2 - 0.6}] [expr {$width / 2 + 0.6}] M5
place_pin_row [concat cmd_valid cmd_ready [bits cmd_data 0 31]] north [expr {$width / 2 + 1}] $middle_east M5
# The test pins stand in the north strip, where both ends of every chain lie. Beside the
# partitions no horizontal layer is free, so a pin there could reach its loads only by a long
# way round.
set strip_north [expr {$south_strip + $partition_height + 4}]
place_pin_row [concat scan_en test_mode [bits scan_in 0 7]] west $strip_north [expr {$strip_north + 16}] M4
place_pin_row [bits scan_out 0 7] east $strip_north [expr {$strip_north + 16}] M4

# scan
puts "scan flops swapped: [swap_scan_flops scan_en]"
puts "clock gates on test_mode: [connect_gate_test_enable test_mode]"
read_sdc $::env(SDC)

report_stage floorplan
save_stage floorplan
