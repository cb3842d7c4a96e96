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

# Full-rate run of the tile's own bench, from a full pipeline to its last beat
[power]
workload = "test=workload,tile=7,seed=5"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
