# Clock tree and repair

source flow/common.tcl
source flow/corners.tcl
load_corners 6_detail_place
read_sdc $::env(FLOW_SDC)
set_estimate_rc
set_layers
apply_tool_options

# Buffer the ports, so that every switching port meets a cell of the tile's own. The scan enable is freed
# first, because under its functional case analysis the gated scan outputs look constant. The scan output
# gates of the stitch are kept from repair, so they are released for the buffering alone.
free_scan_enable
set scan_gates [get_cells scan_out_gate_*]
unset_dont_touch $scan_gates
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set_dont_touch $scan_gates

# Build the tree through the root gate and the stage gates
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_slew $clock_max_slew -max_skew $clock_max_skew
detailed_placement

# Read the constraints again, so that port budgets follow the mean arrival of the tree
read_tree_constraints
free_scan_enable
estimate_parasitics -placement
report_corners "tree, before repair"

# Repair slew and load, then setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "tree, after repair"
report_clock_skew
report_clock_latency
save_stage 7_clock_tree
