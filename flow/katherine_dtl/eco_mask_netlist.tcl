source [file join $::env(FLOW_DIR) katherine_dtl eco_mask_common.tcl]
eco_open $::env(ECO_START)
eco_begin netlist
set block [ord::get_db_block]
set db [ord::get_db]

# An ECO that starts from the result of another clears its markings, so that its cells count
# as released.
set cleared 0
foreach inst [$block getInsts] {
  foreach name {eco_added eco_changed} {
    set property [odb::dbBoolProperty_find $inst $name]
    if {$property ne "NULL"} {
      odb::dbProperty_destroy $property
      incr cleared
    }
  }
}
foreach net [$block getNets] {
  set property [odb::dbBoolProperty_find $net eco_touched]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
    incr cleared
  }
}
puts "markings of an earlier ECO cleared: $cleared"
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco_"}]
estimate_parasitics -placement
report_paths netlist before

# netlists
# Both synthesized netlists are flat, with one pin a line and buses of the partition boxes
# as concatenations, most significant bit first.
proc read_netlist {file} {
  set channel [open $file]
  set cells {}
  set ports {}
  set current ""
  while {[gets $channel line] >= 0} {
    if {$current ne ""} {
      if {[regexp {^\s*\.([A-Za-z0-9_]+)\((.*)\),?\s*$} $line -> pin net]} {
        set net [string trim $net]
        if {[string index $net 0] eq "\{"} {
          set bits [lmap bit [split [string trim $net "{} "] ,] {string trimleft [string trim $bit] \\}]
          set index [llength $bits]
          foreach bit $bits {
            dict set pins "$pin\[[incr index -1]\]" $bit
          }
        } else {
          dict set pins $pin [string trimleft $net \\]
        }
      } elseif {[regexp {^\s*\);} $line]} {
        dict set cells $current [list $master $pins]
        set current ""
      }
      continue
    }
    if {[regexp {^\s*(input|output)\s+(?:\[([0-9]+):([0-9]+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} {
      if {$high eq ""} {
        dict set ports $name $direction
      } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      }
    } elseif {[regexp {^  ([A-Za-z0-9_]+) \\?(\S+)\s*\($} $line -> master name]} {
      set current $name
      set pins {}
    }
  }
  close $channel
  return [list $cells $ports]
}

proc is_output {master pin} {
  global pin_directions
  if {![info exists pin_directions($master,$pin)]} {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    set pin_directions($master,$pin) [expr {$mterm ne "NULL" && [$mterm getIoType] eq "OUTPUT"}]
  }
  return $pin_directions($master,$pin)
}

proc family {master} {
  regsub {x[0-9p]+[A-Za-z0-9]*_ASAP7_75t_[A-Z]+$} $master {} name
  return $name
}

proc is_register {master} {
  regexp {^(DFF|SDF)} $master
}

proc register_base {name} {
  regsub {\$.*$} [string map {\\ ""} $name] {} base
  return $base
}

# Drivers of every net of a netlist, by net: cell and pin, or PORT and the port's name.
proc index_netlist {tag cells ports} {
  upvar #0 driver_$tag driver loads_$tag loads
  array unset driver
  array unset loads
  dict for {name cell} $cells {
    lassign $cell master pins
    dict for {pin net} $pins {
      if {[is_output $master $pin]} {
        set driver($net) [list $name $pin]
      } else {
        lappend loads($net) [list $name $pin]
      }
    }
  }
  dict for {port direction} $ports {
    if {$direction eq "input"} {
      set driver($port) [list PORT $port]
    }
  }
}

# cell functions
# Each output pin's Liberty function becomes a Tcl expression on the values of its inputs.
foreach file [lsearch -all -inline $::env(LIBS_SS) *_RVT_*] {
  set channel [open $file]
  set name ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> master]} {
      set name [family $master]
    }
    regexp {^\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> pin
    if {$name ne "" && [regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
      if {![info exists functions($name,$pin)]} {
        regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$value(\1)} expression
        set functions($name,$pin) [string map {* & + | ! ~} $expression]
      }
    }
  }
  close $channel
}

# Structural key of a net: the cell functions and pins down to registers, ports and partition
# pins. Buffers are transparent and inverter pairs cancel. Equal keys mean equal logic, so a
# net of the patched netlist whose key a released net has can be taken from the database.
proc structure {tag net} {
  upvar #0 driver_$tag driver cells_$tag cells keys_$tag keys
  global shapes
  if {[info exists keys($net)]} {
    return $keys($net)
  }
  if {![info exists driver($net)]} {
    set key "undriven:$net"
  } else {
    lassign $driver($net) name pin
    if {$name eq "PORT"} {
      set key "port:$pin"
    } else {
      lassign [dict get $cells $name] master pins
      set kind [family $master]
      if {$master eq "dtl_partition"} {
        set key "box:$name:$pin"
      } elseif {[is_register $master]} {
        set key "register:[register_base $name]:$pin"
      } elseif {$kind in {BUF HB1 HB2 HB3 HB4}} {
        set key [structure $tag [dict get $pins A]]
      } elseif {$kind eq "INV"} {
        set input [structure $tag [dict get $pins A]]
        set key [expr {[string index $input 0] eq "!" ? [string range $input 1 end] : "!$input"}]
      } else {
        set inputs {}
        foreach input [lsort [dict keys $pins]] {
          if {![is_output $master $input]} {
            lappend inputs $input=[structure $tag [dict get $pins $input]]
          }
        }
        set shape "$kind:$pin\([join $inputs ,]\)"
        if {![info exists shapes($shape)]} {
          set shapes($shape) "#[array size shapes]"
        }
        set key $shapes($shape)
      }
    }
  }
  set keys($net) $key
  return $key
}

# Logic value of a net on 2048 random patterns of the registers, ports and partition outputs.
# A clock gate passes its enable, and the clock ports are always on, so a register's next
# state is its D where its clock is enabled and its own output elsewhere.
set patterns 2048
set all_ones [expr {(1 << $patterns) - 1}]
expr {srand(1)}
proc leaf_value {key} {
  global leaves patterns all_ones
  if {![info exists leaves($key)]} {
    if {$key in {port:core_clk port:rd_clk}} {
      set leaves($key) $all_ones
    } else {
      set word 0
      for {set bit 0} {$bit < $patterns} {incr bit 30} {
        set word [expr {($word << 30) | int(rand() * 1073741824)}]
      }
      set leaves($key) [expr {$word & $all_ones}]
    }
  }
  return $leaves($key)
}

proc logic_value {tag net} {
  upvar #0 driver_$tag driver cells_$tag cells values_$tag values
  global functions all_ones
  if {[info exists values($net)]} {
    return $values($net)
  }
  if {![info exists driver($net)]} {
    set result [leaf_value "undriven:$net"]
  } else {
    lassign $driver($net) name pin
    if {$name eq "PORT"} {
      set result [leaf_value "port:$pin"]
    } else {
      lassign [dict get $cells $name] master pins
      set kind [family $master]
      if {$master eq "dtl_partition"} {
        set result [leaf_value "box:$name:$pin"]
      } elseif {[is_register $master]} {
        set result [leaf_value "register:[register_base $name]:$pin"]
      } elseif {$kind eq "ICG"} {
        set result [expr {[logic_value $tag [dict get $pins ENA]] | [logic_value $tag [dict get $pins SE]]}]
      } else {
        if {![info exists functions($kind,$pin)]} {
          error "no function for $master/$pin"
        }
        set value() 0
        dict for {input input_net} $pins {
          if {![info exists functions($kind,$input)]} {
            set value($input) [logic_value $tag $input_net]
          }
        }
        set result [expr "($functions($kind,$pin)) & $all_ones"]
      }
    }
  }
  set values($net) $result
  return $result
}

proc next_states {tag} {
  upvar #0 cells_$tag cells
  global all_ones
  set states {}
  dict for {name cell} $cells {
    lassign $cell master pins
    if {[is_register $master] && [dict exists $pins D]} {
      set enable [logic_value $tag [dict get $pins CLK]]
      set held [leaf_value "register:[register_base $name]:QN"]
      set data [logic_value $tag [dict get $pins D]]
      dict set states [register_base $name] [expr {($enable & $data) | (~$enable & $held & $all_ones)}]
    }
  }
  return $states
}

lassign [read_netlist $::env(RELEASED_NETLIST)] cells_released ports_released
lassign [read_netlist $::env(NETLIST)] cells_patched ports_patched
index_netlist released $cells_released $ports_released
index_netlist patched $cells_patched $ports_patched

# The database holds the logic of every netlist that it was built from: the released
# synthesis under its own names, and, where the start is an earlier ECO's result, each ECO's
# synthesis under the names that it gave its copies. EARLIER_NETLIST lists the netlists
# before the one that RELEASED_NETLIST names, oldest first, and EARLIER_PREFIXES their
# prefixes, the released synthesis's empty.
set references {}
if {[info exists ::env(EARLIER_NETLIST)]} {
  set earlier_prefixes [lrepeat [llength $::env(EARLIER_NETLIST)] ""]
  if {[info exists ::env(EARLIER_PREFIXES)]} {
    set earlier_prefixes [lmap prefix [split $::env(EARLIER_PREFIXES) ,] {string trim $prefix}]
  }
  if {[llength $earlier_prefixes] != [llength $::env(EARLIER_NETLIST)]} {
    error "EARLIER_NETLIST and EARLIER_PREFIXES differ in length"
  }
  set index 0
  foreach file $::env(EARLIER_NETLIST) prefix $earlier_prefixes {
    set tag [expr {$index ? "earlier$index" : "earlier"}]
    lassign [read_netlist $file] cells_$tag ports_$tag
    index_netlist $tag [set cells_$tag] [set ports_$tag]
    lappend references $tag $prefix
    incr index
  }
}
lappend references released [expr {[info exists ::env(RELEASED_PREFIX)] ? $::env(RELEASED_PREFIX) : ""}]
interp recursionlimit {} 20000

# changed registers and ports
# A register is changed where its next state differs on the patterns, and new where the
# released netlist lacks it. An output port is changed where its value differs. The partition
# inputs must come out equal, as no patch changes them.
set released_states [next_states released]
set patched_states [next_states patched]
set changed {}
set new_registers {}
dict for {base state} $patched_states {
  if {![dict exists $released_states $base]} {
    lappend new_registers $base
  } elseif {[dict get $released_states $base] != $state} {
    lappend changed $base
  }
}
dict for {base state} $released_states {
  if {![dict exists $patched_states $base]} {
    error "the patched netlist has no register $base"
  }
}
foreach tag {released patched} {
  set outputs_$tag {}
  dict for {name cell} [set cells_$tag] {
    lassign $cell master pins
    if {$master eq "dtl_partition"} {
      dict for {pin net} $pins {
        if {![is_output $master $pin]} {
          dict set outputs_$tag "$name/$pin" [logic_value $tag $net]
        }
      }
    }
  }
  dict for {port direction} [set ports_$tag] {
    if {$direction eq "output"} {
      dict set outputs_$tag $port [logic_value $tag $port]
    }
  }
}
set changed_ports {}
dict for {name value} $outputs_patched {
  if {[dict get $outputs_released $name] != $value} {
    if {![dict exists $ports_patched $name]} {
      error "the patch changes $name, which the ECO does not handle"
    }
    lappend changed_ports $name
  }
}
if {![llength $changed] && ![llength $new_registers] && ![llength $changed_ports]} {
  error "no register's next state and no output port differs on $patterns random patterns, so there is nothing to copy"
}
set record [open $::env(BUILD_DIR)/reports/eco_netlist.registers w]
foreach base $changed {
  puts $record "changed $base"
}
foreach base $new_registers {
  puts $record "new $base"
}
close $record
set record [open $::env(BUILD_DIR)/reports/eco_netlist.ports w]
foreach port $changed_ports {
  puts $record "changed $port"
}
close $record
puts "registers: [llength $changed] changed, [llength $new_registers] new; output ports changed: [llength $changed_ports]"

# released logic to take over
# Every released net gets its key, buffered nets apart. A key maps to the database's net of
# the same driver, which repair may have resized or buffered but not changed in function.
set database_cells {}
set database_registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  dict set database_cells $name $inst
  if {[is_register [[$inst getMaster] getName]]} {
    dict set database_registers [register_base $name] $inst
  }
}
proc take_over {tag} {
  upvar #0 driver_$tag driver cells_$tag cells released_net released_net
  foreach net [array names driver] {
    lassign $driver($net) name pin
    if {$name ne "PORT" && [family [lindex [dict get $cells $name] 0]] in {BUF HB1 HB2 HB3 HB4}} {
      continue
    }
    set key [structure $tag $net]
    if {![info exists first($key)]} {
      set first($key) 1
      lappend released_net($key) [list $tag $net]
    }
  }
}
foreach {tag prefix} $references {
  set prefix_of($tag) $prefix
  take_over $tag
}

# Released clock gates by the key of their clock input and the value of their enable. A gate
# whose enable logic synthesis rebuilt with the same function is taken over whole, and the
# tree below it with it.
foreach tag [lreverse [dict keys $references]] {
  foreach name [dict keys [set cells_$tag]] {
    lassign [dict get [set cells_$tag] $name] master pins
    if {[family $master] eq "ICG"} {
      set enable [logic_value $tag [dict get $pins ENA]]
      if {$enable != 0 && $enable != $all_ones} {
        set released_gate([structure $tag [dict get $pins CLK]],$enable) [list $tag [dict get $pins GCLK]]
      }
    }
  }
}

proc database_net {key} {
  global released_net
  if {![info exists released_net($key)]} {
    return ""
  }
  foreach reference $released_net($key) {
    set found [database_net_of {*}$reference]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

proc database_net_of {tag net} {
  upvar #0 driver_$tag driver cells_$tag cells
  global database_cells database_registers prefix_of
  set block [ord::get_db_block]
  lassign $driver($net) name pin
  if {$name eq "PORT"} {
    return [[$block findBTerm $pin] getNet]
  }
  if {[is_register [lindex [dict get $cells $name] 0]]} {
    set base [register_base $name]
    if {![dict exists $database_registers $base]} {
      return ""
    }
    set iterm [[dict get $database_registers $base] findITerm $pin]
  } else {
    set name "$prefix_of($tag)$name"
    if {![dict exists $database_cells $name]} {
      return ""
    }
    set iterm [[dict get $database_cells $name] findITerm $pin]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# ECO box
# New cells stand in the north strip between the safety collector's and the command decoder's
# registers, the cells that they connect to.
set unit [$block getDbUnitsPerMicron]
proc centre_of {patterns} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1] >= 0} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    error "no released cell matches $patterns"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set collector [centre_of {u_safety.safety_flag* u_safety.top_flag_q*}]
set decoder [centre_of {u_cmd_decode.*}]
set target_x [expr {([lindex $collector 0] + [lindex $decoder 0]) / 2}]
set target_y [expr {([lindex $collector 1] + [lindex $decoder 1]) / 2}]
puts [format "target %.2f %.2f (collector %.2f, decoder %.2f)" [expr {$target_x / double($unit)}] \
  [expr {$target_y / double($unit)}] [expr {[lindex $collector 0] / double($unit)}] [expr {[lindex $decoder 0] / double($unit)}]]

# new registers
# They are scan flops from the start, as the floorplan stage swaps every flop, with the scan
# enable from the nearest branch of the scan_en tree. SI stays open until the chain is stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set test_enable [[$block findBTerm test_mode] getNet]
foreach base $new_registers {
  set name [lsearch -inline -glob [dict keys $cells_patched] "[string map {[ \\[ ] \\]} $base]\$*"]
  if {$name eq ""} {
    set name $base
  }
  set master [lindex [dict get $cells_patched $name] 0]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
    error "new register $name is a $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDF${edge}${drive}_$suffix] [string map {[ \\[ ] \\]} $name]]
  mark_added $inst
  $inst setLocation $target_x $target_y
  $inst setPlacementStatus PLACED
  connect_pin [$inst findITerm SE] [nearest_branch $scan_enable $target_x $target_y]
  dict set database_registers $base $inst
}

# clock of the released gates
# A new clock gate takes the clock net of the released gate that clocked most of the
# registers that it takes over, so that their clock arrives about as before and the tree
# needs no new balance. That net must lie on the tree of the gate's own clock. Gates of new
# registers alone take the nearest leaf of the tree.
foreach base $changed {
  set clock [[[dict get $database_registers $base] findITerm CLK] getNet]
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set clock [[[$iterm getInst] findITerm CLK] getNet]
    }
  }
  dict set released_clock $base $clock
}

proc gate_clock {gate_net source} {
  global loads_patched released_clock target_x target_y
  set tree {}
  set nets [list $source]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set tree $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set votes {}
  foreach load $loads_patched($gate_net) {
    set base [register_base [lindex $load 0]]
    if {[dict exists $released_clock $base] && [dict exists $tree [dict get $released_clock $base]]} {
      dict incr votes [dict get $released_clock $base]
    }
  }
  if {![dict size $votes]} {
    return [nearest_branch $source $target_x $target_y]
  }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

# cones
# The fan-in of each changed or new register is copied from the patched netlist down to nets
# that the database already has. Buffers are left out, since repair sizes the new nets. Clock
# gates take their test enable from the test_mode tree, in place of synthesis's tie.
set copied 0
proc find_net {net} {
  global driver_patched cells_patched released_gate
  set found [database_net [structure patched $net]]
  if {$found ne "" || ![info exists driver_patched($net)]} {
    return $found
  }
  lassign $driver_patched($net) name pin
  if {$name ne "PORT" && [family [lindex [dict get $cells_patched $name] 0]] eq "ICG"} {
    set pins [lindex [dict get $cells_patched $name] 1]
    set gate "[structure patched [dict get $pins CLK]],[logic_value patched [dict get $pins ENA]]"
    if {[info exists released_gate($gate)]} {
      lassign $released_gate($gate) tag clock
      set found [database_net [structure $tag $clock]]
    }
  }
  return $found
}

proc copy_net {net} {
  global driver_patched cells_patched loads_patched copies copied test_enable target_x target_y
  if {[info exists copies($net)]} {
    return $copies($net)
  }
  set block [ord::get_db_block]
  set found [find_net $net]
  if {$found ne ""} {
    set copies($net) [nearest_branch $found $target_x $target_y]
    return $copies($net)
  }
  if {![info exists driver_patched($net)]} {
    error "net $net of the patched netlist has no driver"
  }
  lassign $driver_patched($net) name pin
  if {$name eq "PORT"} {
    error "port $pin is missing from the database"
  }
  lassign [dict get $cells_patched $name] master pins
  if {$master eq "dtl_partition"} {
    error "partition pin $name/$pin is missing from the database"
  }
  if {[is_register $master]} {
    set base [register_base $name]
    set inst [lindex [dict get $::database_registers $base] 0]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block "[$inst getName]_$pin"]
    }
    set copies($net) [$iterm getNet]
    return $copies($net)
  }
  if {[family $master] in {BUF HB1 HB2 HB3 HB4}} {
    set copies($net) [copy_net [dict get $pins A]]
    return $copies($net)
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "$::eco_prefix$name"]
  mark_added $inst
  $inst setLocation $target_x $target_y
  $inst setPlacementStatus PLACED
  incr copied
  set output [odb::dbNet_create $block "$::eco_prefix$net"]
  mark_touched $output
  [$inst findITerm $pin] connect $output
  set copies($net) $output
  dict for {input input_net} $pins {
    if {[is_output $master $input]} {
      continue
    }
    if {[family $master] eq "ICG" && $input eq "SE"} {
      connect_pin [$inst findITerm SE] [nearest_branch $test_enable $target_x $target_y]
      continue
    }
    if {[family $master] eq "ICG" && $input eq "CLK"} {
      set source [find_net $input_net]
      if {$source eq ""} {
        set source [copy_net $input_net]
      }
      set clock [gate_clock $net $source]
      connect_pin [$inst findITerm CLK] $clock
      puts "clock gate [$inst getName]: [llength $loads_patched($net)] registers, clock [$clock getName]"
      continue
    }
    connect_pin [$inst findITerm $input] [copy_net $input_net]
  }
  return $output
}

foreach base $changed {
  odb::dbBoolProperty_create [dict get $database_registers $base] eco_changed 1
}

# A pin that is already on the net that it needs, or on a buffered branch of it, keeps its
# wire, so that a register whose clock did not change stays on its leaf of the tree.
proc on_tree {root net} {
  set nets [list $root]
  while {[llength $nets]} {
    set branch [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$branch eq $net} {
      return 1
    }
    foreach iterm [$branch getITerms] {
      if {![$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return 0
}

# A changed register whose clock enable is the same keeps its clock. Its gate's enable logic
# can come out of synthesis in another form, which the structural keys would not match.
proc register_pins {tag base} {
  upvar #0 cells_$tag cells
  set name [lsearch -inline -glob [dict keys $cells] "[string map {[ \\[ ] \\]} $base]\$*"]
  if {$name eq ""} {
    set name $base
  }
  return [lindex [dict get $cells $name] 1]
}

set rewired {}
set clocks_kept 0
foreach base [concat $changed $new_registers] {
  set pins [register_pins patched $base]
  set inst [dict get $database_registers $base]
  foreach pin {D CLK} {
    set iterm [$inst findITerm $pin]
    if {$pin eq "CLK" && $base in $changed && [logic_value patched [dict get $pins CLK]]
        == [logic_value released [dict get [register_pins released $base] CLK]]} {
      incr clocks_kept
      continue
    }
    set found [find_net [dict get $pins $pin]]
    if {$found ne "" && [on_tree $found [$iterm getNet]]} {
      continue
    }
    set net [copy_net [dict get $pins $pin]]
    if {[$iterm getNet] ne $net} {
      if {[$iterm getNet] ne "NULL"} {
        lappend rewired [$iterm getNet]
      }
      disconnect_pin $iterm
      connect_pin $iterm $net
    }
  }
}
# changed output ports
# The port keeps its released output buffer, where only the port reads that buffer, and the
# buffer takes the copy of the patched netlist's logic. Delay cells that hold repair put in
# front of it are not kept: they served the released launch alone, they would delay every
# new launch too, and the dead logic below removes them. The repair steps put back what the
# released launch still needs, on its own branch where setup allows.
foreach port $changed_ports {
  set bterm [$block findBTerm $port]
  set net [copy_net $port]
  set sink ""
  set port_net [$bterm getNet]
  set driver ""
  set loads 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {!$loads && $driver ne "" && [family [[[$driver getInst] getMaster] getName]] eq "BUF"} {
    set sink [[$driver getInst] findITerm A]
  }
  if {$sink eq ""} {
    lappend rewired $port_net
    $bterm disconnect
    $bterm connect $net
    mark_touched $port_net
    mark_touched $net
  } elseif {[$sink getNet] ne $net} {
    lappend rewired [$sink getNet]
    disconnect_pin $sink
    connect_pin $sink $net
  }
  puts "output port $port: [expr {$sink eq "" ? "port" : "[[$sink getInst] getName]/A"}] now on [$net getName]"
}

puts "cells copied from the patched netlist: $copied, register pins rewired: [llength $rewired],\
  clocks kept with their enable: $clocks_kept"

# Synthesis maps clock gates to ICGx1, and the released layout's repair sized most of them to
# ICGx4 (LVT). The new gates take that size, since repair leaves clock nets alone.
set record [open $::env(BUILD_DIR)/reports/eco_netlist.gates w]
foreach inst [added_instances] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_L]
    puts $record [$inst getName]
  }
}
close $record

# dead logic
# Cells whose outputs no longer reach a pin are removed, from the nets that the rewiring left,
# back through their fan-in. Registers, partitions and tie cells that still drive are kept.
set removed 0
set removed_names {}
set nets [lmap net $rewired {$net getName}]
while {[llength $nets]} {
  set next {}
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      if {[is_register $master] || [[$inst getMaster] isBlock]} {
        continue
      }
      set live 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set output [$iterm getNet]
          if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
            set live 1
          }
        }
      }
      if {$live} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
          lappend next [$input getName]
          disconnect_pin $iterm
        }
      }
      lappend removed_names [$inst getName]
      odb::dbInst_destroy $inst
      incr removed
    }
    if {[llength [$net getITerms]] == 0 && ![$net isSpecial]} {
      odb::dbNet_destroy $net
    }
  }
  set nets $next
}
puts "dead cells removed: $removed"
set record [open $::env(BUILD_DIR)/reports/eco_netlist.removed w]
puts $record [join [lsort -dictionary $removed_names] "\n"]
close $record

# supply pins of the new cells
global_connect

estimate_parasitics -placement
report_paths netlist after
eco_report netlist
save_stage eco_netlist
