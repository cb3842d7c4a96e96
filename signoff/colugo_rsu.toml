include = ["signoff/colugo_rsu.limits.toml", "signoff/colugo_rsu.power.toml"]
design = "designs/colugo_rsu.json"
patience = 4

# The tile is release 1.2's routed tile with its spares (make backend-tile eco-tile)
[vars]
tile_views = "build/eco/rsu_tile/views"
tile_access = "build/eco/rsu_tile/access"
tile_gds = "build/eco/rsu_tile/final.gds"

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

# The top was laid out on the tile's abstract with its M6 stripes and pins open
[[macro]]
name = "rsu_tile"
lef = "$tile_access/rsu_tile.lef"
gds = "$tile_gds"
report = "build/signoff/eco/rsu_tile/report.json"
lib = { slow = "$tile_views/rsu_tile.SS.lib", typical = "$tile_views/rsu_tile.TT.lib", fast = "$tile_views/rsu_tile.FF.lib" }

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "shift"]
reason = "core reset pin, two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func", "shift"]
reason = "ring reset pin, two-stage synchronizer"

# Crossings between the core and the ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.mode", "u_ring_node.u_clear_crossing.clear_toggle", "u_ring_node.u_status_handshake.request", "u_ring_node.u_status_handshake.acknowledge", "u_ring_node.core_reset_status", "u_ring_node.u_clear_crossing.ring_reset_flag"]
reason = "MODE bits, the STATUS clear toggle, the status handshake's request and acknowledge, and each domain's in-reset flag, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_status_handshake.hold"]
to = ["u_ring_node.u_status_handshake.ring_value"]
reason = "the status word is held in the core domain while the request is up, and the ring captures it only on the synchronized request"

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

[[allow]]
what = "unread_input"
names = ["operand_desc[21]", "operand_desc[22]", "operand_desc[23]", "operand_desc[24]", "operand_desc[25]", "operand_desc[26]", "operand_desc[27]", "operand_desc[28]", "operand_desc[29]", "operand_desc[30]", "operand_desc[31]"]
reason = "descriptor bits 31 to 21 are reserved: the specification asks for 0 and the unit ignores them"

# Rerun the workload and the ring run with the SRAM checks bound at the pins, so that mutants count an SRAM
# clock running while idle, and a cycle under MODE.clock_gate_force in which an SRAM clock does not rise
[[extra_bench]]
top = "colugo_rsu_tb"
files = ["sim/fakeram_256x128.sv", "tb/colugo_rsu_tb.sv", "tests/unit/spad/spad_sram_probe.sv",
         "tests/unit/spad/spad_pin_idle_check.sv"]
plusargs = ["+test=workload", "+test=ring"]

# Rerun two runs with the clock gate edge checks bound to the gate cells, so that mutants count a stage
# gate that opens with no beat in the stage before it, or a gate that passes an edge with its enable low
[[extra_bench]]
top = "colugo_rsu_tb"
files = ["sim/fakeram_256x128.sv", "tb/colugo_rsu_tb.sv", "tests/mutants/gate_edge_check.sv",
         "tests/mutants/gate_edge_top.sv"]
plusargs = ["+test=chains", "+test=stalls +seed=2"]
