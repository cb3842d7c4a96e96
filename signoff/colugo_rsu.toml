include = ["signoff/colugo_rsu.limits.toml", "signoff/colugo_rsu.power.toml"]
design = "designs/colugo_rsu.json"
patience = 4

[vars]
tile_views = "build/rsu_tile/views"
tile_gds = "build/rsu_tile/final.gds"

[files]
synth = "build/flow/colugo_rsu/synth/synth.v"
def = "build/colugo_rsu/final.def"
gds = "build/colugo_rsu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/colugo_rsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colugo_rsu.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "rsu_tile"
lef = "$tile_views/rsu_tile.lef"
gds = "$tile_gds"
lib = { slow = "$tile_views/rsu_tile.SS.lib", typical = "$tile_views/rsu_tile.TT.lib", fast = "$tile_views/rsu_tile.FF.lib" }

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset pin, two-stage synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
macro_mw.fakeram_256x128 = 5.0
