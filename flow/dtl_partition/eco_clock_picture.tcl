# Picture of the clock slew ECO: each moved buffer in red, its driver and loads in green, and
# its two nets in the third highlight colour, over the area that holds them, other wires left
# out
source [file join $::env(FLOW_DIR) common kit.tcl]
read_physical
read_def $::env(DEF)

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set moved {}
set channel [open $::env(MOVES)]
while {[gets $channel line] >= 0} {
  if {[regexp {^move (\S+) } $line -> name]} {
    lappend moved $name
  }
}
close $channel
if {![llength $moved]} {
  error "no moved buffer in $::env(MOVES)"
}
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $moved {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "moved buffer $name is not in the layout"
  }
  gui::highlight_inst $name 4
  set neighbours {}
  foreach pin {A Y} {
    foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend neighbours [$iterm getInst]
      }
    }
  }
  foreach other [concat [list $inst] $neighbours] {
    if {$other ne $inst} {
      gui::highlight_inst [$other getName] 0
    }
    set box [$other getBBox]
    set x0 [expr {min($x0, [$box xMin] / $unit)}]
    set y0 [expr {min($y0, [$box yMin] / $unit)}]
    set x1 [expr {max($x1, [$box xMax] / $unit)}]
    set y1 [expr {max($y1, [$box yMax] / $unit)}]
  }
  puts "highlight 4: $name, highlight 0: [llength $neighbours] cells on its nets"
  foreach pin {A Y} {
    select -type Net -name [[[$inst findITerm $pin] getNet] getName] -highlight 2
  }
}
save_image -area [list [expr {$x0 - 15}] [expr {$y0 - 10}] [expr {$x1 + 15}] [expr {$y1 + 10}]] -resolution 0.08 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option {Nets/Reset false} -display_option {Misc/Instances/Names false} \
  -display_option {{Instances/Physical/Fill cell} false} $::env(IMAGE)
