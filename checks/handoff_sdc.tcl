source [file join [file dirname [info script]] clock_common.tcl]
require_env LEVEL CORNER NETLIST SDC_FILES THREADS
set_thread_count $::env(THREADS)

# the hand-off netlist under the corner's libraries, without the layout
suppress_message STA 1212
read_libraries $::env(CORNER)
read_physical
require_files $::env(NETLIST)
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# The files are read one after another into the same session. A name that matches
# nothing is only a warning, which the verdict counts.
foreach sdc $::env(SDC_FILES) {
  require_files $sdc
  set name [file tail $sdc]
  puts "reading $name"
  read_sdc $sdc
  set channel [open $sdc]
  set count [llength [lsearch -all -regexp [split [read $channel] "\n"] {^[a-z_]+\s}]]
  close $channel
  puts "read $name $count commands"
}
