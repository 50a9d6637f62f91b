# Attention tile sign-off
include = "signoff/nlb_tile.limits.toml"
design = "designs/nlb_tile.json"

[files]
synth = "build/nlb_tile/synth.v"
def = "build/nlb_tile/final.def"
gds = "build/nlb_tile/final.gds"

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
