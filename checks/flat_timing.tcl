foreach name {CORNER TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC REPORTS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC} {
  if {![file readable $::env($name)]} {
    error "cannot read $::env($name)"
  }
}
set corner $::env(CORNER)
set check [dict get {SS max FF min} $corner]
set reports $::env(REPORTS)
file mkdir $reports

# netlists
foreach lib $::env(LIBS_$corner) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design katherine_dtl

# parasitics
# The top's extraction ends at the pins of each partition, and each copy takes
# the partition's own extraction below its instance.
set partitions [get_cells -filter "ref_name == dtl_partition" *]
if {[llength $partitions] != 6} {
  error "[llength $partitions] partitions in $::env(TOP_NETLIST), expected 6"
}
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
}

# drivers without parasitics
# A driver whose net has no load needs none, so only loaded nets are counted.
set annotation $reports/annotation_$corner.rpt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
set lines [split [read $channel] "\n"]
close $channel
set section none
set counts {unannotated 0 partial 0}
foreach line $lines {
  set name [string trim $line]
  if {[regexp {^Found [0-9]+ (unannotated|partially unannotated) drivers} $name -> kind]} {
    set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
    continue
  }
  if {$name eq "" || $section eq "none"} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "$name of $annotation is neither a pin nor a port"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    dict incr counts $section
  }
}

# constraints
# The slow corner carries the aged derates of the constraints, and the fast
# corner is read unaged, as sign-off reads it.
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# slack
set summary $reports/summary_$corner.rpt
report_wns -$check -digits 2 > $summary
report_tns -$check -digits 2 >> $summary
report_worst_slack -$check -digits 2 >> $summary
set channel [open $summary a]
puts $channel "unannotated loaded drivers [dict get $counts unannotated]"
puts $channel "partially annotated drivers [dict get $counts partial]"
close $channel

# paths across a partition edge
set edge_pins {}
foreach partition $partitions {
  foreach pin [get_pins -of_objects $partition] {
    if {![string match */core_clk [get_full_name $pin]]} {
      lappend edge_pins $pin
    }
  }
}
report_checks -path_delay $check -through $edge_pins -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 2 > $reports/crossing_$corner.rpt
report_checks -path_delay $check -through $edge_pins -digits 2 -fields {slew cap fanout} \
  > $reports/crossing_path_$corner.rpt
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format end -digits 2 \
  > $reports/worst_$corner.rpt
puts "flat timing at $corner written to $reports"
