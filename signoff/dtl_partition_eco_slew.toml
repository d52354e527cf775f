include = "signoff/dtl_partition.limits.toml"
design = "designs/dtl_partition.json"

# release 1.4: the clock slew ECO on the released partition's final database
[files]
synth = "build/dtl_partition/synth.v"
def = "build/eco_slew/dtl_partition/final.def"
gds = "build/eco_slew/dtl_partition/final.gds"

# The ECO starts from the released partition's final database, given as its DEF. It moves
# the clock buffers whose input slew at SS, on sign-off's extraction, is over 43 ps
# (build/eco_slew/dtl_partition/reports/eco_clock.moves), and nothing else.
[frozen]
start = "build/dtl_partition/final.def"
keep = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["clkbuf_leaf_0__014676_"]
reason = "the leaf buffer at the end of a 125 um clock wire moves to the wire's midpoint, since the wire's far end was over the 45 ps clock slew limit at SS"

# ECO size
# On the released layout one clock pin is over the aim, the input of a leaf buffer that drives
# one register at the end of a single wire from its driver, so one buffer moves, no cell is
# added, removed or resized, and its input and output nets are routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 2

[[mode]]
name = "func"
sdc = ["constraints/dtl_partition_func.sdc"]

[[mode]]
name = "idle"
sdc = ["constraints/dtl_partition_idle.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtl_partition_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/dtl_sram_fault_pkg.sv", "tb/fakeram_256x64.sv"]

[[allow]]
what = "unread_input"
names = ["cfg_data[63]"]
reason = "no configuration kind reads bit 63: calibration parity is formed in the partition and bits 31:24 of 1/a are ignored"

# partition ports face registers of the top a short wire away
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; test_mode opens every clock gate for shift"

# power and static drop at full load: the workload run's sustained readout,
# between the FIGURE lines that the bench prints around it
[power]
from_ns = "readout_start_ns"
to_ns = "readout_end_ns"
