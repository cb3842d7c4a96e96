# Tile of releases 1.2 and 2.0: spare cells added to release 1.1's routed tile
include = "signoff/rsu_tile.limits.toml"
design = "designs/rsu_tile.json"

[files]
synth = "build/flow/rsu_tile/synth/synth.v"
def = "build/eco/rsu_tile/final.def"
gds = "build/eco/rsu_tile/final.gds"

# Release 1.1's routed tile, rebuilt from the committed flow, is the start of the change
[frozen]
start = "build/rsu_tile/final.def"
keep = ["ports", "logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "spare cells are added to release 1.1's routed tile; they are unconnected but for their tie cells, so the logic check leaves them out"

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

# Rerun two traffic runs of the tile's bench with the clock gate edge checks bound to the gate cells, so that
# mutants count a stage or node gate that opens with no beat, which the bench alone cannot see
[[extra_bench]]
top = "rsu_tile_tb"
files = ["tests/tile_bench/rsu_tile_tb.sv", "tests/mutants/gate_edge_check.sv", "tests/mutants/gate_edge_tile.sv"]
plusargs = ["+tile=3 +seed=7", "+tile=7 +seed=4"]
