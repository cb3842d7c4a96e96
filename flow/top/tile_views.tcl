# Lane tile views for the top

source flow/common.tcl
load_stage 6_detail_place
set views $::env(FLOW_VIEWS)
file mkdir $views

# Write the abstract with every used layer blocked over the tile. Its M6 stripes are opened afterwards.
write_abstract_lef -bloat_occupied_layers $views/rsu_tile.lef
puts "views: $views/rsu_tile.lef"

# Copy the constraints without the input drivers, the case analysis and the derates. The timing model
# would otherwise count the driving cell of the clock port into every arc, and with scan_en held it would
# show the gated scan outputs as constants; the top sets all three itself.
set source [open $::env(FLOW_SDC)]
set copy [open $views/rsu_tile.views.sdc w]
set dropped 0
foreach line [split [read $source] \n] {
    if {[string match set_driving_cell* [string trim $line]]} {
        incr dropped
        continue
    }
    if {[string match set_case_analysis* [string trim $line]] || [string match set_timing_derate* [string trim $line]]} {
        continue
    }
    puts $copy $line
}
close $source
close $copy
if {$dropped == 0} {
    error "views: the constraints set no input driver, so the copy would be the same"
}

# Write the placed netlist and its parasitic estimate for flat timing at the top
write_verilog $views/rsu_tile.v
read_sdc $views/rsu_tile.views.sdc
source $::env(RC_SCRIPT)
set_layers
estimate_parasitics -placement -spef_file $views/rsu_tile_placed.spef
puts "views: $views/rsu_tile.v, $views/rsu_tile_placed.spef"

# Write the slow-corner timing model from the placed tile, clocks ideal as at the top's placement
write_timing_model -library_name rsu_tile_SS -cell_name rsu_tile $views/rsu_tile.SS.lib
puts "views: $views/rsu_tile.SS.lib"
