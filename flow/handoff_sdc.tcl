source [file join $::env(FLOW_DIR) common kit.tcl]
set_thread_count $::env(THREADS)
read_libraries $::env(CORNER)
read_physical
read_def $::env(DEF)
read_spef $::env(SPEF)

# mode constraints, as the sign-off session of this mode and corner reads them
set constraint_mode $::env(MODE)
set ::env(SIGNOFF_ROLE) $::env(ROLE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -no_timestamp -digits 4 $::env(OUTPUT).body

# The port budgets keep the reference pins that the mean clock arrival chose on this
# layout, so the file stands alone. Uncertainty, derates and reference pins differ by
# role, so each corner has its own file.
set body [open $::env(OUTPUT).body]
set text [read $body]
close $body
set output [open $::env(OUTPUT) w]
puts $output "# $::env(LEVEL), mode $::env(MODE), $::env(ROLE) role ($::env(CORNER) libraries), from the final layout and its parasitics"
puts $output "# Times in ps and capacitances in fF. Each role has a file of its own, because setup uncertainty, clock derates and the reference pins of the port budgets differ by role."
puts -nonewline $output $text
close $output
file delete $::env(OUTPUT).body
