# Worst setup and hold slack of the paths that start or end at an SRAM, at one corner, from
# the final database and its extracted parasitics, under the constraints that SDC names.
set input final
set corners [list $::env(CORNER)]
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) $::env(LEVEL) setup.tcl]
read_spef [file join $::env(BUILD_DIR) final.spef]

set srams [get_cells -quiet -filter "ref_name == fakeram_256x64" *]
if {![llength $srams]} {
  error "no SRAM in $::env(LEVEL)"
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    error "no $side path $args"
  }
  set slack [get_property [lindex $paths 0] slack]
  return [format "%.1f" $slack]
}

set line [format "%-6s %-3s %3d SRAMs  from: setup %7s hold %7s  to: setup %7s hold %7s" \
  $::env(LABEL) $::env(CORNER) [llength $srams] \
  [worst max -from $srams] [worst min -from $srams] [worst max -to $srams] [worst min -to $srams]]
puts $line
set channel [open $::env(REPORT) a]
puts $channel $line
close $channel
