set input floorplan
source [file join $::env(FLOW_DIR) katherine_dtl setup.tcl]
source [file join $::env(FLOW_DIR) common scan.tcl]

# cells for repair
# Repair at this stage fixes slew, capacitance and fanout, which needs no SLVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}

# placement guides
# Registers of the strips are held to bands under and over their partitions. The placer
# keeps every other cell out of a band, so each band is narrow enough that its registers fill
# about a quarter of it, and the logic between two stages lies between their bands.
proc guide_of {name} {
  if {[regexp {^u_rd_fifo\.(storage_q|in_valid_bits_q|in_sof_q)\[([0-9]+)\]} $name -> - channel]} {
    return storage_$channel
  }
  if {[regexp {^u_rd_fifo\.in_data_q\[([0-9]+)\]} $name -> bit]} {
    return storage_[expr {$bit / 48}]
  }
  if {[regexp {^u_rd_fifo\.(word_q\[|g_read\[)([0-9]+)\]} $name -> - channel]} {
    return read_$channel
  }
  if {[regexp {^u_pop_ctrl\.(wake|beat_valid|beat_sof|beat_resync|beat_empty)\[([0-9]+)\]} $name -> - channel]} {
    return read_$channel
  }
  if {[regexp {^u_reset_ctrl\.part_rst_n\[([0-9]+)\]} $name -> channel]} {
    return read_$channel
  }
  if {[regexp {^(u_pop_ctrl\.merge_enable_q|u_reset_ctrl\.core_reset_north_q)} $name]} {
    return command
  }
  if {[regexp {^(u_rd_fifo|u_pop_ctrl)\.} $name]
      || [regexp {^u_reset_ctrl\.(part_south_n_q|core_reset_south_q|u_write_sync\.)} $name]} {
    return pointers
  }
  # The core reset's assertion passes through its synchronizer's clear to the output and flag
  # registers within one core period, so the synchronizer stands by the core_rst_n pin with
  # the command logic, and the readout reset's with the pointers.
  if {[regexp {^u_reset_ctrl\.u_core_sync\.} $name]} {
    return command
  }
  if {[regexp {^g_part\[([0-9]+)\]\.u_cfg_port\.} $name -> part]} {
    return port_$part
  }
  if {[regexp {^u_safety\.part_flag_q\[([0-9]+)\]} $name -> bit]} {
    return port_[expr {$bit / 4}]
  }
  if {[regexp {^u_merge\.capture_data_q\[([0-9]+)\]} $name -> bit]} {
    return port_[expr {$bit / 32}]
  }
  if {[regexp {^u_merge\.out_data\[([0-9]+)\]} $name -> bit]} {
    return output_[expr {$bit / 32}]
  }
  if {[regexp {^u_(cmd_decode|cfg_pipe|safety|merge)\.} $name]} {
    return command
  }
  return ""
}

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_south [expr {[$core yMin] / $unit}]
set core_north [expr {[$core yMax] / $unit}]
set centre [expr {([$core xMin] + [$core xMax]) / 2.0 / $unit}]
foreach inst [instances_of dtl_partition] {
  regexp {part\[?([0-9]+)} [string map {\\ ""} [$inst getName]] -> part
  set box [$inst getBBox]
  set west($part) [expr {[$box xMin] / $unit}]
  set east($part) [expr {[$box xMax] / $unit}]
  set south_top [expr {[$box yMin] / $unit - 0.27}]
  set north_bottom [expr {[$box yMax] / $unit + 0.27}]
}

# Bands are whole rows of 0.27 um. The pointers stand between the storage and read bands, and
# the command logic between the middles of partitions 2 and 3, whose other halves carry their
# output pins.
set band 2.7
set storage_band 4.32
set command_band 8.1
set boxes [dict create \
  pointers [list [expr {$centre - 12.0}] [expr {$core_south + 8.1}] [expr {$centre + 12.0}] [expr {$south_top - 5.4}]] \
  command [list [expr {($west(2) + $east(2)) / 2}] [expr {$core_north - $command_band}] \
    [expr {($west(3) + $east(3)) / 2}] $core_north]]
for {set part 0} {$part < 6} {incr part} {
  set output_west $west($part)
  set output_east $east($part)
  if {$part == 2} {
    set output_east [expr {($west(2) + $east(2)) / 2}]
  }
  if {$part == 3} {
    set output_west [expr {($west(3) + $east(3)) / 2}]
  }
  dict set boxes storage_$part [list $west($part) $core_south $east($part) [expr {$core_south + $storage_band}]]
  dict set boxes read_$part [list $west($part) [expr {$south_top - $band}] $east($part) $south_top]
  dict set boxes port_$part [list $west($part) $north_bottom $east($part) [expr {$north_bottom + $band}]]
  dict set boxes output_$part [list $output_west [expr {$core_north - $band}] $output_east $core_north]
}

dict for {name box} $boxes {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {microns $value}]
  set groups($name) [odb::dbGroup_create $region $name]
}
foreach inst [$block getInsts] {
  set name [guide_of [string map {\\ ""} [$inst getName]]]
  if {$name ne ""} {
    $groups($name) addInst $inst
  }
}
dict for {name box} $boxes {
  set members [llength [$groups($name) getInsts]]
  if {$members == 0} {
    error "no register is guided to $name"
  }
  puts [format "guide %-9s %4d registers, x %.2f to %.2f, y %.2f to %.2f" $name $members \
    [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]]
}

# global placement
# The test pins are held constant in every mode, so repair would leave them as one net each
# or buffer them by accident. They are kept out of placement's repair and get trees of their own.
set_dont_touch [get_nets {scan_en test_mode}]
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
unset_dont_touch [get_nets {scan_en test_mode}]

# The guides are dropped once the registers are placed, because repair puts a new buffer into
# the group of its driver, and legalization would pull a repeater on a wire across the die
# back into the driver's band.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# test pin trees
puts "scan_en tree: [build_enable_tree scan_en BUFx4f_ASAP7_75t_R 16 8]"
puts "test_mode tree: [build_enable_tree test_mode BUFx4f_ASAP7_75t_R 16 8]"

# port buffers and electrical repair
# Case analysis is lifted from the test pins for repair_design, so that their trees are held
# to the slew limit too. The constraints are then read again, and the trees are kept from
# timing repair, which sees them as constants and would take their buffers out.
estimate_parasitics -placement
buffer_ports -inputs -outputs
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(SDC)
puts "test pin buffers held: [hold_enable_tree scan_en] [hold_enable_tree test_mode]"

# timing repair
# Paths between the middle of the strips and the outer partitions are long, so setup is
# repaired here, against the same constraints that the later stages use. SLVT stays closed,
# as in the partition, to keep its quarter of the cells for the later stages.
repair_timing -setup -setup_margin 0

# legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage place
save_stage place
