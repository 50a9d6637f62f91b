# Attention tile sign-off after the kit-update ECO
include = "signoff/nlb_tile.limits.toml"
design = "designs/nlb_tile.json"

[vars]
build = "build"

[files]
synth = "$build/nlb_tile_eco/synth.v"
def = "$build/nlb_tile_eco/final.def"
gds = "$build/nlb_tile_eco/final.gds"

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

# Layout kept from the signed-off tile
# The logic is judged by the equivalence check against the synthesized netlist in replacement
# cells, since the start's banned cells have no function in the updated Liberty.
[frozen]
start = "$build/nlb_tile/final.def"
keep = ["outline", "pins", "pin_order", "placement", "clock_tree"]
except = ["_*", "remap*", "rebuffer*", "input*", "output*", "hold*", "*$_*"]
reason = "the ECO widens banned cells and repair resizes logic cells and registers, so these may move to legal sites nearby; macros, taps, row ends and the clock tree keep their places"

[[rebuilt]]
committed = "eco/nlb_tile.patch"
built = "$build/nlb_tile_eco/nlb_tile.patch"

[[mode]]
name = "func"
sdc = ["constraints/nlb_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlb_tile.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flip-flops for scan flip-flops and stitches the 16 chains by placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no reset synchronizer to bypass; the port keeps the tile's test interface equal to the engine's"

# Port budgets of the tile, in shares of the core period
# Every engine port is registered next to its pin inside the tile, so the tile keeps 30% of the
# period for the pin-to-register path and the engine's register stage under the tile has 70%.
[[timing.port]]
name = "scan_en"
input_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan chain ends in functional mode carry data that nothing samples at the core rate
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 5.0]
output_pct = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Coverage exclusions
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
