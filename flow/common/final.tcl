# Writes the hand-off views of a routed level: parasitics, database, DEF, netlist and the
# traced scan chains, with every row filled.
source [file join $::env(FLOW_DIR) common chains.tcl]

# parasitics
# The kit's extraction rules hold one corner, so the same parasitics serve every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $::env(PLATFORM_DIR) rcx_patterns.rules]
write_spef $::env(BUILD_DIR)/final.spef
read_spef $::env(BUILD_DIR)/final.spef
foreach corner {SS TT FF} {
  file delete $::env(BUILD_DIR)/final_$corner.spef
  file link -symbolic $::env(BUILD_DIR)/final_$corner.spef final.spef
}
report_stage final

# fill
# Decap cells take the wider gaps, since they add charge next to the switching cells at no
# cost in area, and plain filler cells close the rest. Each threshold flavour has its own,
# because a gap takes the implant of its neighbours.
set fillers {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
save_stage final

# hand-off checks
# Each line counts one kind of fault, and the routed check holds every count to zero.
set block [ord::get_db_block]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]
      || [$inst getOrient] ni {R0 MX MY R180}} {
    puts "illegal macro [$inst getName]"
    incr illegal
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getId] > [$inst getId]
        && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      puts "macro [$inst getName] overlaps [$other getName]"
      incr illegal
    }
  }
}

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr unconnected
        if {$unconnected <= 20} {
          puts "supply pin not connected: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "unrouted net: [$net getName]"
    }
  }
}

set checks [open $::env(BUILD_DIR)/reports/final.checks w]
puts $checks "illegal_macros $illegal"
puts $checks "unconnected_supply_pins $unconnected"
puts $checks "unrouted_nets $unrouted"
close $checks
check_setup -verbose > $::env(BUILD_DIR)/reports/final.constraints
puts [exec cat $::env(BUILD_DIR)/reports/final.checks]
puts "scan chains traced: [write_scan_chains [llength [get_ports scan_in*]] final]"
