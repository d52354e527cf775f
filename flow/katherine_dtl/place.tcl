set input floorplan
source [file join $::env(FLOW_DIR) katherine_dtl setup.tcl]
source [file join $::env(FLOW_DIR) common scan.tcl]

# cells for repair
# Repair at this stage fixes slew, capacitance and fanout, which needs no SLVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}

# global placement
# The test pins are held constant in every mode, so repair would leave them as one net each
# or buffer them by accident. They are kept out of placement's repair and get trees of their own.
set_dont_touch [get_nets {scan_en test_mode}]
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
unset_dont_touch [get_nets {scan_en test_mode}]

# test pin trees
puts "scan_en tree: [build_enable_tree scan_en BUFx4f_ASAP7_75t_R 16 8]"
puts "test_mode tree: [build_enable_tree test_mode BUFx4f_ASAP7_75t_R 16 8]"

# port buffers and electrical repair
# Case analysis is lifted from the test pins for repair_design, so that their trees are held
# to the slew limit too. The constraints are then read again, and the trees are kept from
# timing repair, which sees them as constants and would take their buffers out.
estimate_parasitics -placement
buffer_ports -inputs -outputs
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_sdc $::env(SDC)
puts "test pin buffers held: [hold_enable_tree scan_en] [hold_enable_tree test_mode]"

# timing repair
# Paths between the middle of the strips and the outer partitions are long, so setup is
# repaired here, against the same constraints that the later stages use. SLVT stays closed,
# as in the partition, to keep its quarter of the cells for the later stages.
repair_timing -setup -setup_margin 0

# legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage place
save_stage place
