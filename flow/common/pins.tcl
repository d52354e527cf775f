proc bits {bus first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$bus\[$i\]"
  }
  return $names
}

# Spreads pins in list order (west to east, or south to north) over the free tracks of a layer
# between two positions along an edge. A pin keeps from every supply strap the spacing that the
# layer's table gives for the strap's width, which on M5 is 0.072 um beside a 0.12 um strap
# against 0.024 um between thin wires.
proc place_pin_row {pins edge from to layer} {
  set block [ord::get_db_block]
  set unit [expr {double([$block getDbUnitsPerMicron])}]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set die [$block getDieArea]
  set across [expr {$edge in {north south}}]
  set half_width [expr {[$tech_layer getWidth] / 2}]

  set straps {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} {
          continue
        }
        set strap_width [expr {min([$box getDX], [$box getDY])}]
        set clearance [expr {$half_width + [$tech_layer getSpacing $strap_width]}]
        if {$across} {
          lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }

  set grid [$block findTrackGrid $tech_layer]
  set free {}
  foreach track [expr {$across ? [$grid getGridX] : [$grid getGridY]}] {
    if {$track < [microns $from] || $track > [microns $to]} {
      continue
    }
    set blocked 0
    foreach strap $straps {
      if {$track > [lindex $strap 0] && $track < [lindex $strap 1]} {
        set blocked 1
        break
      }
    }
    if {!$blocked} {
      lappend free [expr {$track / $unit}]
    }
  }
  if {[llength $free] < [llength $pins]} {
    error "[llength $pins] pins do not fit on [llength $free] free $layer tracks between $from and $to"
  }

  set length 0.24
  set width [expr {[$tech_layer getWidth] / $unit}]
  switch $edge {
    north {set fixed [expr {[$die yMax] / $unit - $length / 2}]}
    south {set fixed [expr {[$die yMin] / $unit + $length / 2}]}
    east {set fixed [expr {[$die xMax] / $unit - $length / 2}]}
    west {set fixed [expr {[$die xMin] / $unit + $length / 2}]}
  }
  set step [expr {double([llength $free]) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set track [lindex $free [expr {int(($index + 0.5) * $step)}]]
    if {$across} {
      place_pin -pin_name $pin -layer $layer -pin_size [list $width $length] -location [list $track $fixed] -placed_status
    } else {
      place_pin -pin_name $pin -layer $layer -pin_size [list $length $width] -location [list $fixed $track] -placed_status
    }
    incr index
  }
}
