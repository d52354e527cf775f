include = ["signoff/katherine_dtl.limits.toml", "build/katherine_dtl/bumps.toml"]
design = "designs/katherine_dtl_eco.json"

# release 1.1: sources patched in build/eco/src (make eco-src), layout from the ECO stage
[files]
synth = "build/eco/katherine_dtl/synth.v"
def = "build/eco/katherine_dtl/final.def"
gds = "build/eco/katherine_dtl/final.gds"

# The ECO starts from the released top's final database, given as its DEF, which the
# sign-off tools read. The partition does not change.
[frozen]
start = "build/katherine_dtl/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = [
  # clock tree: the gates that synthesis adds for the changed enables (E4), the registers
  # that move to them, and the new registers
  "eco_clockgate*",
  "u_safety.flag_mask_q*", "u_cmd_decode.g_entry*.mask_*", "u_cmd_decode.head_mask*",
  "u_cmd_decode.head_word_q*", "u_cmd_decode.head_addr_q*", "u_cmd_decode.head_targets_q*",
  "u_cmd_decode.head_ok_q*", "u_cmd_decode.head_short_q*", "u_cmd_decode.head_temp_q*",
  "u_cmd_decode.hold_addr_q*", "u_cmd_decode.hold_targets_q*",
  # placement and clock tree: the released logic, clock gates, delay cells and buffers of the
  # replaced fan-in that nothing reads after the change, as the netlist step's list of removed
  # cells (build/eco/katherine_dtl/reports/eco_netlist.removed) gives them
  "_10233_", "_10243_", "_10244_", "_10245_", "_10280_", "_10281_", "_10283_", "_10284_",
  "_10286_", "_10287_", "_10288_", "_10289_", "_10290_", "_10291_", "_10294_", "_10322_",
  "_11977_", "_11978_", "_11981_", "_11982_", "_11992_", "_11994_", "_11995_", "_11996_",
  "_11997_", "_11998_", "_11999_", "_12000_", "_12001_", "_12002_", "_12591_", "_12592_",
  "_12593_", "_12594_", "_12595_", "_12596_", "_12597_", "_12598_", "_12599_", "_12600_",
  "_12601_", "_12622_", "_12623_", "_12624_", "_12625_", "_12626_", "_12628_", "_12630_",
  "_12631_", "_12632_", "_12633_", "_12634_", "_12635_", "_12636_", "_12637_", "_12638_",
  "_12639_", "_12672_", "_12673_", "_12702_", "_12704_", "_12705_", "_13343_", "_13344_",
  "_13345_", "_13346_", "_13347_", "_13348_", "_13349_", "_13350_", "_13351_", "_13352_",
  "_13353_", "_13354_", "clockgate*_7", "clockgate*_8", "clockgate*_9", "clockgate*_121",
  "clockgate*_122", "clockgate*_123", "clockgate*_124", "clockgate*_125", "clockgate*_126",
  "clockgate*_127", "clockgate*_128", "clockgate*_129", "hold7674", "hold7677", "hold7725",
  "hold7726", "hold7728", "hold7731", "hold7733", "hold7737", "hold7759", "hold7762", "hold7763",
  "hold7766", "hold7767", "hold7770", "hold7771", "hold7789", "hold9620", "hold9624", "hold9630",
  "hold9949", "hold9961", "hold9964", "hold9968", "hold9979", "hold9982", "hold9985", "hold9988",
  "hold9989", "hold9990", "hold9994", "hold10002", "hold10003", "hold10363", "hold10365",
  "hold10368", "hold10370", "hold10373", "hold10376", "hold10377", "hold10379", "hold10380",
  "hold10382", "hold10385", "hold10389", "hold10390", "hold10395", "hold10402", "hold10406",
  "hold10429", "hold10436", "hold10445", "hold10452", "hold10453", "hold10455", "hold10458",
  "hold10459", "hold10463", "hold10464", "hold10466", "hold10473", "load_slew5687",
  "rebuffer572", "rebuffer667", "rebuffer668", "rebuffer1194", "rebuffer2265", "rebuffer2267",
  "rebuffer2269", "rebuffer2270", "rebuffer3947", "rebuffer3948", "rebuffer3949", "rebuffer4009",
  "rebuffer4565", "rebuffer4652", "rebuffer4655", "rebuffer4675", "rebuffer4678", "rebuffer5012",
  "rebuffer5737", "rebuffer5754", "rebuffer5760", "remap7561", "remap7562"
]
reason = "FLAG_MASK changes when the decoder takes a header, so the head and hold registers of the decoder load under new enables, which synthesis gives new clock gates, and the fan-in that the old enables and flag logic had is removed unread; the new registers are new clock sinks"

# ECO size
# Both synthesized netlists, simulated on the same patterns, differ in the next state of 86
# registers and the patched one has 14 more. The fan-in of these 100 registers down to the
# logic that the released netlist already has is 130 cells, so the patch brings 144 cells.
# The released top placed 18,996 cells (taps, fill and partitions aside) from its 9,135
# synthesized ones, 2.08 a cell with scan, clock tree, port buffers and repair, which bounds
# the cells added. The replaced fan-in is the patch less the 30 cells that synthesis adds
# net, 114 cells or 237 placed. Released cells are locked. Each cell added or removed changes
# its output net and one shared net on average, so at most 2 x (300 + 240) nets are routed
# again.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 240

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1080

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
model = ["build/eco/src/tb/dtl_sram_fault_pkg.sv", "build/eco/src/tb/fakeram_256x64.sv"]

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
