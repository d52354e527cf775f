include = ["signoff/katherine_dtl.limits.toml", "build/katherine_dtl/bumps.toml"]
design = "designs/katherine_dtl_eco_ready.json"

# release 1.4: release 1.3's top, with the sources patched in build/eco_ready/src (make
# eco-ready-src), and the partition after its clock slew ECO
[files]
synth = "build/eco_ready/katherine_dtl/synth.v"
def = "build/eco_slew/katherine_dtl/final.def"
gds = "build/eco_slew/katherine_dtl/final.gds"

# The top is release 1.3's final database as it is: make eco-slew copies its final DEF from
# release 1.3's ECO, so there is no other start layout to compare it with (sign-off refuses a
# start that is the final layout itself), and no [frozen] table or ECO goals. Only the partition inside it changes, under its own frozen
# table and goals (signoff/dtl_partition_eco_slew.toml).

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
lef = "build/eco_slew/dtl_partition/dtl_partition.lef"
gds = "build/eco_slew/dtl_partition/final.gds"
lib = { slow = "build/eco_slew/dtl_partition/dtl_partition_SS.lib", typical = "build/eco_slew/dtl_partition/dtl_partition_TT.lib", fast = "build/eco_slew/dtl_partition/dtl_partition_FF.lib" }
report = "build/signoff/dtl_partition_eco_slew/report.json"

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
