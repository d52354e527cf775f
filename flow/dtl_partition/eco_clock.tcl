# Release 1.4: clock slew ECO on the partition's final database
# The released partition's clock tree was built and repaired on estimates and checked on the
# layout tool's extraction. Sign-off extracts with OpenROAD (flow/common/extract.tcl), whose
# coarser segments read up to 46.2 ps at SS at the end of a 125 um clock wire into a leaf
# buffer, over the constraints' 45 ps clock-path limit. Each clock buffer whose input slew in
# those parasitics (SPEF_IN) is over this stage's aim moves to the midpoint between its driver
# and the mean place of its loads, so that the long wire into it is cut in two, each half with
# about a quarter of the wire's RC. No cell is added, removed or resized, and only the moved
# buffers' input and output nets are routed again. Fill comes out for the edit and goes back in
# with the final stage (flow/dtl_partition/eco_clock_final.tcl), which holds the result to the
# aim on OpenROAD's extraction of the new wiring.
source [file join $::env(FLOW_DIR) common kit.tcl]
source [file join $::env(FLOW_DIR) common stage.tcl]
source [file join $::env(FLOW_DIR) common chains.tcl]
source [file join $::env(FLOW_DIR) common clock_slews.tcl]
set_thread_count $::env(THREADS)

set corners {SS FF}
read_libraries $corners
read_db $::env(ECO_START)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal M2-M6 -clock M5-M6
file mkdir $::env(BUILD_DIR)/reports
foreach file [glob -nocomplain $::env(BUILD_DIR)/reports/eco_clock.*] {
  file delete $file
}
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_IN)
}
set slews [clock_pin_slews]
report_clock_slews $::env(BUILD_DIR)/reports/eco_clock.slews before $slews
report_worst_slack_line $::env(BUILD_DIR)/reports/eco_clock.slack before

# buffers to move
set block [ord::get_db_block]
set moves {}
foreach entry $slews {
  lassign $entry name slew
  if {$slew <= $::clock_slew_aim} {
    break
  }
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    error "clock pin $name has no instance"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]] || $pin_name ne "A"} {
    error [format "clock pin %s at %.1f ps is no clock buffer's input, which this stage cannot mend" $name $slew]
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "clock net [$input getName] has no driving cell"
  }
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  set load_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set load_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set x [expr {round(($driver_x + $load_x) / 2.0)}]
  set y [expr {round(($driver_y + $load_y) / 2.0)}]
  lappend moves [list $inst $input $output $x $y $slew]
}
puts "clock buffers to move: [llength $moves]"

# edit
# Fill is removed. Each buffer is set at its midpoint and legalized there, with every other
# cell locked.
set fill 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "fill cells removed: $fill"
global_route -start_incremental
set unit [expr {double([$block getDbUnitsPerMicron])}]
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses $inst [$inst getPlacementStatus]
}
set moved {}
foreach move $moves {
  lassign $move inst input output x y slew
  lassign [$inst getLocation] from_x from_y
  $inst setLocation $x $y
  lappend moved $inst
  set line [format "move %s (%s) from %.2f %.2f to %.2f %.2f, input slew %.1f ps" [$inst getName] \
    [[$inst getMaster] getName] [expr {$from_x / $unit}] [expr {$from_y / $unit}] [expr {$x / $unit}] [expr {$y / $unit}] $slew]
  puts $line
  set out [open $::env(BUILD_DIR)/reports/eco_clock.moves a]
  puts $out $line
  close $out
}
dict for {inst status} $statuses {
  if {$inst ni $moved && $status ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  $inst setPlacementStatus $status
}
check_placement -verbose
set out [open $::env(BUILD_DIR)/reports/eco_clock.moves a]
foreach inst $moved {
  lassign [$inst getLocation] x y
  puts $out [format "legal %s at %.2f %.2f" [$inst getName] [expr {$x / $unit}] [expr {$y / $unit}]]
}
close $out

# route
# The moved buffers' input and output nets lose their wiring and are routed again. All other
# wiring stays.
set rerouted {}
foreach move $moves {
  foreach net [lrange $move 1 2] {
    if {$net ni $rerouted} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted $net
    }
  }
}
puts "nets routed again: [llength $rerouted] ([join [lmap net $rerouted {$net getName}] {, }])"
global_route -end_incremental -congestion_report_file $::env(BUILD_DIR)/reports/eco_clock.congestion.rpt
detailed_route -output_drc $::env(BUILD_DIR)/reports/eco_clock.drc -verbose 1
check_placement -verbose

save_stage eco_clock
puts "scan chains traced: [write_scan_chains [llength [get_ports scan_in*]] eco_clock]"
