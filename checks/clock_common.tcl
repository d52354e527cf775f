source [file join [file dirname [info script]] .. flow common kit.tcl]

proc require_env {args} {
  foreach name $args {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
}

proc require_files {args} {
  foreach path $args {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
}

# sign-off role of each corner, which the constraints read
proc corner_role {corner} {
  set roles {SS slow TT typical FF fast}
  if {![dict exists $roles $corner]} {
    error "no role for corner $corner"
  }
  return [dict get $roles $corner]
}

# The constraints turn on propagated clocks only when clock_tree_built is set. Reading them
# can change globals of the session (clock), so each is put back.
proc read_mode_constraints {sdc corner {tree_built 1}} {
  require_files $sdc
  set ::env(SIGNOFF_ROLE) [corner_role $corner]
  set ::clock_tree_built $tree_built
  set saved {}
  foreach name [info globals] {
    if {[info exists ::$name] && ![array exists ::$name]} {
      dict set saved $name [set ::$name]
    }
  }
  read_sdc $sdc
  dict for {name value} $saved {
    set ::$name $value
  }
}

# level layout with its parasitics, for one corner
proc read_level {def spef corner} {
  require_files $def $spef
  read_libraries $corner
  read_physical
  read_def $def
  read_spef $spef
}

# kind of cell at a clock pin
proc clock_pin_kind {master} {
  if {[$master isBlock]} {
    return sink
  }
  set name [$master getName]
  if {[regexp {^(BUF|INV)} $name]} {
    return buffer
  }
  if {[string match ICG* $name]} {
    return gate
  }
  return sink
}

# Walks the clock net of a port through buffers, inverters and clock gates. Returns a dict
# from each net of the tree to its kind: leaf when it drives a register, macro or clock gate
# clock pin, trunk otherwise.
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set nets {}
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    set kind trunk
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch [clock_pin_kind [$inst getMaster]] {
        buffer {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend queue [$output getNet]
            }
          }
        }
        gate {
          set kind leaf
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend queue [$output getNet]
            }
          }
        }
        default {
          set kind leaf
        }
      }
    }
    dict set nets [$net getName] $kind
  }
  return $nets
}

# routed wire length of a net by layer, in um
proc wire_by_layer {net} {
  set lengths {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $lengths
  }
  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set length [expr {[$shape getLength] / $unit}]
    if {[dict exists $lengths $layer]} {
      set length [expr {$length + [dict get $lengths $layer]}]
    }
    dict set lengths $layer $length
  }
  return $lengths
}

# Clock drivers whose nets have no parasitics would be timed as ideal wires.
proc unannotated_clock_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set found {}
  foreach line [split $text "\n"] {
    if {![string match " *" $line]} {
      continue
    }
    set name [string trim $line]
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object ne "" && [llength [get_property $object clocks]]} {
      lappend found $name
    }
  }
  return $found
}
