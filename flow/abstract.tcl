# LEF abstract

source flow/common.tcl
load_stage 11_final

# Block every layer that the tile uses over its whole area. The delivered abstract opens its M6 stripes and pins.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/views/$level.lef
