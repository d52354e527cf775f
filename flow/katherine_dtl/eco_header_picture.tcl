source [file join $::env(FLOW_DIR) common kit.tcl]
read_physical
read_def $::env(DEF)

proc read_names {file} {
  set names {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $channel
  return $names
}

# release 1.1's cells in green, release 1.2's in red (the viewer's highlight groups 0 and 4)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach {group file} [list 0 $::env(ADDED_EARLIER) 4 $::env(ADDED)] {
  set found 0
  foreach name [read_names $file] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    incr found
    gui::highlight_inst $name $group
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / $unit)}]
    set y0 [expr {min($y0, [$box yMin] / $unit)}]
    set x1 [expr {max($x1, [$box xMax] / $unit)}]
    set y1 [expr {max($y1, [$box yMax] / $unit)}]
  }
  if {!$found} {
    error "none of the cells in $file is in the layout"
  }
  puts "highlight $group: $found cells of $file"
}
puts "new cells in x $x0 to $x1, y $y0 to $y1"

save_image -area [list [expr {$x0 - 20}] [expr {$y0 - 15}] [expr {$x1 + 20}] [expr {$y1 + 2}]] -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE)
