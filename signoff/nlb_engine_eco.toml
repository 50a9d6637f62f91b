# Engine sign-off after the kit-update ECO
include = ["signoff/nlb_engine.limits.toml", "signoff/nlb_engine.bumps.toml"]
design = "designs/nlb_engine.json"

[vars]
build = "build"

[files]
synth = "$build/nlb_engine_eco/synth.v"
def = "$build/nlb_engine_eco/final.def"
gds = "$build/nlb_engine_eco/final.gds"

# Updated kit
# The update removes the banned cells from every Liberty file and raises the wire capacitance of
# the extraction rules, so every corner reads both from the build. At FF the kit names the RVT
# simple cells twice, once through a link to its later file, so only the dated names that
# sign-off reads from the installed kit are taken.
[[corner]]
name = "SS"
role = "slow"
lib = ["$build/kit/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"]
rcx = "$build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["$build/kit/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*"]
rcx = "$build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["$build/kit/lib/NLDM/asap7sc7p5t_*_FF_nldm_21*.lib*", "$build/kit/lib/NLDM/asap7sc7p5t_*_FF_nldm_22*.lib*"]
rcx = "$build/kit/rcx_patterns.rules"

# Layout kept from the signed-off engine
# The logic is judged by the equivalence check against the synthesized netlist in replacement
# cells, since the start's banned cells have no function in the updated Liberty.
[frozen]
start = "$build/nlb_engine/final.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["_*", "remap*", "rebuffer*", "*$_*"]
reason = "the ECO widens banned cells and repair resizes logic cells and registers, so these may move to legal sites nearby; macros, taps, row ends and the clock tree keep their places"

[[rebuilt]]
committed = "eco/nlb_engine.patch"
built = "$build/nlb_engine_eco/nlb_engine.patch"

[[mode]]
name = "func"
sdc = ["constraints/nlb_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlb_engine.sdc"]

# Port budgets beyond the specification's
# Shift keeps the functional ports' budgets in nanoseconds. In functional mode the chain ends
# carry data that nothing samples at the core rate and keep 95% of the period, and every port that
# the specification gives no budget has the same driver and load as the APB.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 5.0]
output_pct = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Hardened tile after its own ECO, placed four times
[[macro]]
name = "nlb_tile"
lef = "$build/nlb_tile_eco/nlb_tile.lef"
gds = "$build/nlb_tile_eco/final.gds"
lib = { slow = "$build/nlb_tile_eco/nlb_tile_ss.lib", typical = "$build/nlb_tile_eco/nlb_tile_tt.lib", fast = "$build/nlb_tile_eco/nlb_tile_ff.lib" }
report = "$build/signoff/nlb_tile_eco/report.json"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the engine's flip-flops for scan flip-flops and stitches its 8 chains by placement; chains 8 to 71 pass through the tiles"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released through each domain's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each domain's reset register straight from the pin while the clocks shift"

# Test controls
[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "set before the clocks start and held through each functional or test run"

# Configuration snapshot, APB to core
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request"]
reason = "start request of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.hold_kind", "u_cfg_cdc.hold_count"]
reason = "job fields held under the request, captured by the core only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.ack"]
reason = "acknowledge of the configuration handshake"

# Status snapshot, core to APB
[[crossing]]
scheme = "synchroniser"
from = ["u_status_cdc.request"]
reason = "snapshot request of the four-phase status handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_cdc.ack"]
reason = "acknowledge of the status handshake"

[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.snapshot"]
reason = "busy and fresh bits held under the acknowledge, captured by the APB side only after the synchronized acknowledge"

# Coverage exclusions
[[coverage.exclude]]
module = "nlb_seq"
text = ["default: state <= DRAIN;"]
reason = "the register file refuses START with KIND 3 and the configuration crossing copies only the kind of an accepted START, so the sequencer starts only kinds 0, 1 and 2"

[[coverage.exclude]]
module = "tile_ctrl"
text = ["default: state <= STATE_IDLE;"]
reason = "the sequencer sends the tiles only OP_PROJECT, OP_BLOCK and OP_OUTPUT, so no command of another opcode reaches a tile inside the engine; the tile bench sends such commands in its credits run"

# Coverage exclusions of the tile
# Each point below is out of reach at NLB_COLUMNS = 2, the count that the levels are hardened at.
[[coverage.exclude]]
module = "tile_accumulate"
text = ["assign next_word = walking ? walk_word : read_first_word;"]
reason = "an entry walks into a second word only when it spans two 4-channel words; at two columns every base is even and every count is 2, so each entry lies in one word (reachable at 3, 5, 6, 7 and 8 columns)"

[[coverage.exclude]]
module = "tile_ctrl"
text = ["return (remaining < 7'(COLUMNS)) ? 4'(remaining) : 4'(COLUMNS);"]
reason = "group bases are multiples of the column count below 64 (32 for output), so at two columns at least two channels always remain (reachable at 3, 5, 6 and 7 columns)"

[[coverage.exclude]]
module = "tile_softmax"
text = ["held_group <= grp_start ? grp_index : next_group;", "held_first_block <= grp_start ? grp_first_block : next_first_block;"]
reason = "grp_start is a one-cycle pulse at the start of a score phase, and the phase's first row-0 score reaches the serializer exactly 16 cycles later through the array's fixed pipeline, so no score is loaded while the pulse is high"

# Unread register-file inputs
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_strb[2]", "apb_strb[3]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are selected by apb_addr[11:2] and every writable field lies in bits 15 to 0, so the byte address bits, the upper strobes and the upper data bits are ignored as the interface specifies"

# Divider registers that the RTL reader cannot pair
[[retimed]]
registers = ["u_reduce.u_div.*"]
reason = "the RTL reader names bit 0 of the divider's exponent pipeline in lanes 2 and 3 by its flat index (step_exponent[6]) where the netlist keeps element and bit (step_exponent[1][0]), and result[31:16] find no partner, so the dependent sign registers read as different; the equivalence check of the routed engine with its RTL (make equivalence-engine) proves the divider"
