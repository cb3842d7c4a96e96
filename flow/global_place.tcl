# Global placement

source flow/common.tcl
load_stage 3_power_grid
read_constraints
set_layers

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 4_global_place
