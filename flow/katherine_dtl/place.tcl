set input floorplan
source [file join $::env(FLOW_DIR) katherine_dtl setup.tcl]

# cells for repair
# Repair at this stage fixes slew, capacitance and fanout, which needs no SLVT.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_SL}

# global placement
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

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
