include = "signoff/rsu_tile.limits.toml"
design = "designs/rsu_tile.json"

[files]
synth = "build/flow/rsu_tile/synth/synth.v"
def = "build/rsu_tile/final.def"
gds = "build/rsu_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rsu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsu_tile.shift.sdc"]

# Tile port budgets, derived from the top floorplan in the plan
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.714]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["reset_pin_n"]
reason = "the top's raw reset pin enables only the tile's assertions, so that they stay quiet from a random start until the reset has reached the tile"

# Single-tile bench with its own links, so that empty link values are seen at the tile's ports
[[extra_bench]]
top = "rsu_tile_tb"
files = ["tests/tile_bench/rsu_tile_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+tile=0 +seed=1", "+tile=2 +seed=2", "+tile=5 +seed=3", "+tile=7 +seed=4"]
