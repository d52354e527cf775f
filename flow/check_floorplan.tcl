source [file join [file dirname [info script]] common kit.tcl]

set passed 0
set failed 0
proc verdict {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $detail"
  } else {
    incr ::failed
    puts "FAIL $item: $detail"
  }
}

foreach name {LEVEL DEF STAGE TECH_LEF CELL_LEFS MACRO_LEFS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
if {![file readable $::env(DEF)]} {
  error "cannot read $::env(DEF)"
}
set level $::env(LEVEL)
set stage $::env(STAGE)
read_physical
read_def $::env(DEF)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  error "$::env(DEF) holds no design $level"
}
set unit [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $unit}]
set die_height [expr {[$die dy] / $unit}]

# targets
# Outlines are those that the floorplan chapter derives, within 3%. Utilization is of standard
# cells, taps and macros over the core. A placed partition must leave room for the clock tree,
# the hold buffers and repair, which bring the routed partition to its 63%. The top has no
# utilization target.
set targets {
  dtl_partition {
    width {111.0 117.9} height {307.2 326.2}
    utilization {place {56 62} route {61.5 64.5}}
    signal_layer M6 supply_layer M6 supply_pins M6 keepout 1.08
  }
  katherine_dtl {
    width {723.3 768.0} height {354.3 376.3}
    signal_layer M7 supply_layer M9 supply_pins {M8 M9} keepout 0.27
  }
}
set target [dict get $targets $level]

# outline
foreach {size value} [list width $die_width height $die_height] {
  lassign [dict get $target $size] low high
  verdict [expr {$value >= $low && $value <= $high}] outline "$size [format %.2f $value] um, target $low to $high"
}
if {$level eq "katherine_dtl"} {
  set ratio [expr {$die_width / $die_height}]
  verdict [expr {$ratio >= 1.8 && $ratio <= 2.2}] outline "aspect ratio [format %.2f $ratio], target near 2"
}

# utilization
set cell_area 0.0
set macro_area 0.0
set cells {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_SPACER"} {
    # fill and decap cells close the rows of a finished layout and count as free area
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    verdict 0 placement "[$inst getName] is not placed"
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] / $unit * [$core dy] / $unit)}]
if {[dict exists $target utilization]} {
  lassign [dict get $target utilization $stage] low high
  verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
    "[format %.2f $utilization]% at $stage, target $low to $high"
}

# keep-outs
if {[dict exists $target keepout]} {
  set keepout [expr {round([dict get $target keepout] * $unit) - 1}]
  set cell_boxes {}
  foreach cell $cells {
    set box [$cell getBBox]
    lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$cell getName]]
  }
  set intruders 0
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $keepout}]
    set y0 [expr {[$box yMin] - $keepout}]
    set x1 [expr {[$box xMax] + $keepout}]
    set y1 [expr {[$box yMax] + $keepout}]
    foreach cell_box $cell_boxes {
      lassign $cell_box cx0 cy0 cx1 cy1 name
      if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} {
        incr intruders
        if {$intruders <= 10} {
          puts "  $name lies within the keep-out of [$macro getName]"
        }
      }
    }
  }
  verdict [expr {$intruders == 0}] keep-out "$intruders cells within [dict get $target keepout] um of a macro"
}

# sram columns
# Lane 0 fills the west column mirrored, lane 1 the east column unmirrored, each with its
# state banks in the four southern places in bank order and its calibration banks above.
if {$level eq "dtl_partition"} {
  set srams {}
  foreach macro $macros {
    set name [string map {\\ ""} [$macro getName]]
    if {[[$macro getMaster] getName] ne "fakeram_256x64"} {
      continue
    }
    if {![regexp {lane\[?([0-9]+)} $name -> lane] || ![regexp {(state|cal)_banks.*bank\[?([0-9]+)} $name -> kind bank]} {
      error "cannot tell lane and bank of $name"
    }
    set slot [expr {$kind eq "state" ? $bank : 4 + $bank}]
    dict set srams $lane $slot $macro
  }
  verdict [expr {[dict size $srams] == 2 && [dict size [dict get $srams 0]] == 6 && [dict size [dict get $srams 1]] == 6}] \
    sram "[llength $macros] macros, six in each lane"
  foreach lane {0 1} {
    set previous -1
    foreach slot [lsort -integer [dict keys [dict get $srams $lane]]] {
      set macro [dict get $srams $lane $slot]
      set box [$macro getBBox]
      set name [$macro getName]
      if {$lane == 0} {
        verdict [expr {[$box xMin] == [$core xMin] && [$macro getOrient] eq "MY"}] sram \
          "$name at the west edge of the core, [$macro getOrient], target MY"
      } else {
        verdict [expr {[$box xMax] == [$core xMax] && [$macro getOrient] eq "R0"}] sram \
          "$name at the east edge of the core, [$macro getOrient], target R0"
      }
      verdict [expr {[$box yMin] > $previous}] sram "$name at y [format %.3f [expr {[$box yMin] / $unit}]], place $slot from the south"
      set previous [$box yMin]
    }
  }
}

# partitions
# The six partitions stand in one row in channel order, west to east, with channels of at
# most 10 um between them.
if {$level eq "katherine_dtl"} {
  set partitions {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq "dtl_partition"} {
      regexp {([0-9]+)[^0-9]*$} [string map {\\ ""} [$macro getName]] -> channel
      dict set partitions $channel $macro
    }
  }
  verdict [expr {[lsort -integer [dict keys $partitions]] eq {0 1 2 3 4 5}}] partitions \
    "channels [lsort -integer [dict keys $partitions]], target 0 to 5"
  set previous {}
  foreach channel [lsort -integer [dict keys $partitions]] {
    set box [[dict get $partitions $channel] getBBox]
    if {$previous ne ""} {
      set gap [expr {([$box xMin] - [$previous xMax]) / $unit}]
      verdict [expr {$gap >= 0 && $gap <= 10.0 && [$box yMin] == [$previous yMin]}] partitions \
        "channel [format %.2f $gap] um west of partition $channel, in the row"
    }
    set previous $box
  }
}

# pin sides
set sides {
  dtl_partition {
    core_clk north cfg_* north res_* north part_flag* north scan_* north test_mode north
    core_rst_n south wake south beat_* south
  }
  katherine_dtl {
    core_clk north core_rst_n north cmd_* north out_* north safety_flag* north
    rd_* south
    scan_en west test_mode west scan_in* west scan_out* east
  }
}
set positions {}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } else {
    set edge inside
  }
  set rule none
  foreach {pattern side} [dict get $sides $level] {
    if {[string match $pattern $name]} {
      set rule $side
      break
    }
  }
  if {$edge ne $rule} {
    verdict 0 pin-side "$name on the $edge edge, target $rule"
    incr misplaced
  }
  dict set positions $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
}
verdict [expr {$misplaced == 0}] pin-side "[expr {[dict size $positions] - $misplaced}] of [dict size $positions] signal pins on their edges"

# pin order
proc ascending {positions bus first last} {
  set previous -1e9
  for {set i $first} {$i <= $last} {incr i} {
    set x [dict get $positions "$bus\[$i\]"]
    if {$x <= $previous} {
      return 0
    }
    set previous $x
  }
  return 1
}
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $unit}]
if {$level eq "dtl_partition"} {
  set offset [expr {[dict get $positions core_clk] - $centre}]
  verdict [expr {abs($offset) <= 1.0}] pin-order "core_clk [format %.2f $offset] um from the centre of the north edge"
  verdict [ascending $positions res_data 0 31] pin-order "res_data west to east in bit order"
} else {
  verdict [ascending $positions out_data 0 191] pin-order "out_data west to east in slot order"
  set previous -1e9
  set ordered 1
  for {set channel 0} {$channel < 6} {incr channel} {
    set xs [list [dict get $positions "rd_valid\[$channel\]"] [dict get $positions "rd_sof\[$channel\]"]]
    for {set bit [expr {48 * $channel}]} {$bit < 48 * $channel + 48} {incr bit} {
      lappend xs [dict get $positions "rd_data\[$bit\]"]
    }
    set xs [lsort -real $xs]
    if {[lindex $xs 0] <= $previous} {
      set ordered 0
    }
    set previous [lindex $xs end]
  }
  verdict $ordered pin-order "rd_* grouped by channel, channel 0 west"
}

# layers
# The flow's routing setting and every pin and supply shape must stay within the level's
# layers. The partition's supply pins are its M6 straps, and the top has none.
set tech [ord::get_db_tech]
set signal_top [[$tech findLayer [dict get $target signal_layer]] getRoutingLevel]
set supply_top [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
set setup [file join [file dirname [info script]] $level setup.tcl]
set channel [open $setup]
set text [read $channel]
close $channel
if {![regexp {set_routing_layers -signal (M[0-9])-(M[0-9])} $text -> lowest highest]} {
  error "no signal layer setting in $setup"
}
verdict [expr {[[$tech findLayer $highest] getRoutingLevel] == $signal_top}] layers \
  "the flow routes signals up to $highest, target [dict get $target signal_layer]"
set high_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_top : $signal_top}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $limit} {
        incr high_pins
      } elseif {$supply && [$layer getName] ni [dict get $target supply_pins]} {
        incr high_pins
      }
    }
  }
}
verdict [expr {$high_pins == 0}] layers "$high_pins pin shapes off their layers"
set high_wires 0
set wired_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      dict set wired_layers [$layer getName] 1
      if {[$layer getRoutingLevel] > $supply_top} {
        incr high_wires
      }
    }
  }
}
verdict [expr {$high_wires == 0}] layers "supply shapes on [lsort [dict keys $wired_layers]], target up to [dict get $target supply_layer]"

# scan
# Every flop is a scan flop except those with an asynchronous reset, for which the kit has no
# scan twin.
set flops 0
set scan 0
set plain {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master -> kind]} {
    continue
  }
  incr flops
  if {$kind eq "SDF"} {
    incr scan
  } elseif {![string match DFFASR* $master]} {
    lappend plain [$cell getName]
  }
}
verdict [expr {$flops > 0 && [llength $plain] == 0}] scan \
  "$scan of $flops flops are scan flops ([format %.1f [expr {$flops ? 100.0 * $scan / $flops : 0}]]%), [llength $plain] without a reason"

# clock gates
# Test mode holds every clock gate open, so the test enable of each gate must come from the
# test_mode port through buffers alone. At the top the port's repeaters across the die run to
# over 32 buffers in series.
set gates 0
set opened 0
foreach cell $cells {
  if {![string match ICG* [[$cell getMaster] getName]]} {
    continue
  }
  incr gates
  set net [[$cell findITerm SE] getNet]
  set source {}
  for {set step 0} {$step < 256 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} {
      set source [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$source eq "test_mode"} {
    incr opened
  }
}
verdict [expr {$gates > 0 && $opened == $gates}] scan "$opened of $gates clock gates take their test enable from test_mode"

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
