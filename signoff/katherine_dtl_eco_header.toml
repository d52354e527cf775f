include = ["signoff/katherine_dtl.limits.toml", "build/katherine_dtl/bumps.toml"]
design = "designs/katherine_dtl_eco_header.json"

# release 1.2: sources patched in build/eco_header/src (make eco-header-src), layout from its
# ECO stage on release 1.1's final database
[files]
synth = "build/eco_header/katherine_dtl/synth.v"
def = "build/eco_header/katherine_dtl/final.def"
gds = "build/eco_header/katherine_dtl/final.gds"

# The ECO starts from release 1.1's final database, given as its DEF. Neither the partition
# nor release 1.1's changes to the top move.
[frozen]
start = "build/eco/katherine_dtl/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
# The register whose load changes keeps its place and clock. The hold buffer of its former
# data input is removed unread (build/eco_header/katherine_dtl/reports/eco_netlist.removed).
except = ["hold10902"]
reason = "a FLAG_MASK header needs partition field 6 from release 1.2, so the load of the decoder's head_mask_ok_q changes, and the logic that it read before is removed where nothing else reads it"

# ECO size
# Release 1.1's and release 1.2's synthesized netlists differ in the load of one register,
# u_cmd_decode.head_mask_ok_q, and release 1.2's has 9,177 cells against 9,165. Its data
# fan-in is 12 cells, of which 9 have no match of the same logic in release 1.1's (the compare
# of the partition field with 6 and the multiplexers of its three bits), and its clock fan-in
# 13, of which at most 5 have none, so the change brings at most 14 cells. Release 1.1 placed
# 296 cells for its 144 synthesized ones, 2.06 a cell with repair and hold buffers, so 14
# cells give 29 and the bound is 40. Release 1.1's data fan-in of the register is 4 cells,
# its clock gate aside, and each of these can carry a repair or hold buffer, so at most 8
# cells, and 20 with the clock gate's fan-in, are removed. Released cells are locked. Each
# cell added or removed changes its output net and one shared net on average, so at most
# 2 x (40 + 20) nets are routed again.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120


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
model = ["build/eco_header/src/tb/dtl_sram_fault_pkg.sv", "build/eco_header/src/tb/fakeram_256x64.sv"]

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
