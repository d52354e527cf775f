source [file join $::env(FLOW_DIR) katherine_dtl eco_mask_common.tcl]
eco_open $::env(BUILD_DIR)/eco_netlist.odb
eco_begin place
set block [ord::get_db_block]
estimate_parasitics -placement
report_paths place before

# Fill comes out for the edit and goes back in the final step, on the same sites where the
# rows are unchanged.
set fill 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "fill cells removed: $fill"

# ECO box
# The new cells stand in the north strip, over the partitions, between the mean places of
# the safety collector's registers and of the command decoder's, widened by 5 um on each side.
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc mean_x {patterns} {
  set xs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {![eco_added $inst] && [string match $pattern $name]} {
        lappend xs [lindex [$inst getLocation] 0]
      }
    }
  }
  if {![llength $xs]} {
    error "no released cell matches $patterns"
  }
  expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}
}
set collector [mean_x {u_safety.safety_flag* u_safety.top_flag_q*}]
set decoder [mean_x {u_cmd_decode.*}]
set strip_south 0
foreach inst [instances_of dtl_partition] {
  set strip_south [expr {max($strip_south, [[$inst getBBox] yMax])}]
}
set margin [microns 5]
set west [expr {min($collector, $decoder) - $margin}]
set east [expr {max($collector, $decoder) + $margin}]
set south [expr {$strip_south + [microns 0.27]}]
set north [[$block getCoreArea] yMax]
puts [format "ECO box x %.2f to %.2f, y %.2f to %.2f" [expr {$west / $unit}] [expr {$east / $unit}] \
  [expr {$south / $unit}] [expr {$north / $unit}]]

# starting places
# Each new cell goes to the mean place of the cells that it connects to, and into the box.
# New cells that connect only to new cells follow them over a few rounds.
set new_cells [added_instances]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && ($round > 0 || ![eco_added $neighbour])} {
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      $inst setLocation [expr {min(max($x, $west), $east - $width)}] [expr {min(max($y, $south), $north - $height)}]
    }
  }
}

# electrical repair of the new nets, before legalization, so that its buffers are placed too
estimate_parasitics -placement
set held [hold_released]
set held_nets [hold_untouched_nets]
repair_design
release_held [concat $held $held_nets]
puts "repair cells: [mark_new_cells]"

# legalization
# Released cells are locked, so that only the new cells move.
legalize_new_cells

estimate_parasitics -placement
report_paths place after
eco_report place
save_stage eco_place
