include = ["signoff/katherine_dtl.limits.toml", "build/katherine_dtl/bumps.toml"]
design = "designs/katherine_dtl_eco_ready.json"

# release 1.3: sources patched in build/eco_ready/src (make eco-ready-src), layout from its
# ECO stage on release 1.2's final database
[files]
synth = "build/eco_ready/katherine_dtl/synth.v"
def = "build/eco_ready/katherine_dtl/final.def"
gds = "build/eco_ready/katherine_dtl/final.gds"

# The ECO starts from release 1.2's final database, given as its DEF. Neither the partition
# nor the changes of releases 1.1 and 1.2 to the top move.
[frozen]
start = "build/eco_header/katherine_dtl/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
# The delay cells in front of the cmd_ready port's output buffer served ready_q's hold alone
# and are removed (build/eco_ready/katherine_dtl/reports/eco_netlist.removed).
except = ["hold7670", "hold10384", "hold10714"]
reason = "cmd_ready is gated by the core reset synchronizer's output from release 1.3, so the logic in front of the cmd_ready port changes"

# ECO size
# Release 1.2's and release 1.3's synthesized netlists differ in the logic of one output port,
# cmd_ready, and in no register's next state. Release 1.3's synthesis drives the port from a
# NOR2 of ready_q's output and one complex gate of test_mode, core_rst_n and the reset
# synchronizer's second stage, with at most two cells in front of it, so at most 4 cells have
# no match of the same logic in release 1.2's. The synchronizer's second stage stands 8 um
# from ready_q and 11 um from the cmd_ready pin, so no new net needs a repair buffer for its
# length. The port keeps its output buffer, and the delay cells in front of it, which served
# ready_q's hold alone, are removed and put back by hold repair on ready_q's own branch, at
# most one for each of the at most 4 new cells' paths and 3 for the released ones. Release
# 1.1 placed 2.06 cells for each synthesized one with its repair and hold buffers, so 4 cells
# give 9, and with the 3 delay cells 12, and the bound is 20. No register changes, so the
# cells removed are the port's delay cells, 3 in release 1.2's layout, and the bound is 4.
# Released cells are locked. Each cell added or removed changes its output net and one shared
# net on average, so at most 2 x (20 + 4) nets are routed again, and the bound is 50.
[[goal]]
figure = "cells_added"
max = 20

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 50


[[mode]]
name = "func"
sdc = ["constraints/katherine_dtl_func.sdc"]

[[mode]]
name = "idle"
sdc = ["constraints/katherine_dtl_idle.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/katherine_dtl_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco_ready/src/tb/dtl_sram_fault_pkg.sv", "build/eco_ready/src/tb/fakeram_256x64.sv"]

[[macro]]
name = "dtl_partition"
lef = "build/dtl_partition/dtl_partition.lef"
gds = "build/dtl_partition/final.gds"
lib = { slow = "build/dtl_partition/dtl_partition_SS.lib", typical = "build/dtl_partition/dtl_partition_TT.lib", fast = "build/dtl_partition/dtl_partition_FF.lib" }

# scan ports in functional modes
[[timing.port]]
name = "scan_en"
modes = ["func", "idle"]
input_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_in*"
modes = ["func", "idle"]
input_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func", "idle"]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# shift mode, clocks, resets and test_mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[crossing]]
scheme = "synchroniser"
from = ["u_rd_fifo.write_gray_q*", "u_rd_fifo.read_gray_q*", "u_rd_fifo.request_q", "u_rd_fifo.ack_q", "u_rd_fifo.overrun_toggle_q"]
reason = "Gray-coded FIFO pointers, the flush request and acknowledge, and the overrun toggle, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_rd_fifo.storage_q*", "u_rd_fifo.gap_q*", "u_rd_fifo.frame_q*"]
reason = "FIFO words are read only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_cmd_decode.ready_q", "u_merge.out_valid", "u_merge.out_sof", "u_safety.safety_flag*", "u_pop_ctrl.merge_enable_q"]
modes = ["func", "idle"]
reason = "the pin registers and the merge gate's enable take the core reset's assertion through the synchronizer's clear within one core period, as the interface specifies, and its release only from the synchronizer's second stage"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rd_rst_n"]
modes = ["func", "idle"]
reason = "both resets assert asynchronously and release through reset synchronizers"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_part[*].u_partition.scan_in"]
modes = ["func", "idle"]
reason = "each partition takes its scan inputs only in shift mode, and scan_en is held low in the functional modes"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rd_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement; test_mode opens every clock gate for shift"

# power and static drop at full load: the workload run's sustained readout,
# from the first output beat to the last input beat, as the bench prints them;
# each partition brings its power from its own run's readout window
[power]
from_ns = "readout_start_ns"
to_ns = "readout_end_ns"
