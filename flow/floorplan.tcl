# Floorplan

source flow/common.tcl
read_views
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_constraints

# Count the scan flops at their swapped size, so that the starting utilization holds at placement
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set swap_growth 0.0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $name -> drive]} continue
    set scan [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
    set swap_growth [expr {$swap_growth + ([$scan getWidth] - [[$inst getMaster] getWidth]) * [$scan getHeight] / $units / $units}]
}
set logic_area [expr {[cell_area] + $swap_growth}]
puts [format "cell area %.1f um2 (%.1f of it from the scan swap)" $logic_area $swap_growth]

# Size the core from the cells
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} break
}
set site_width [expr {[$found getWidth] / $units}]
set row_height [expr {[$found getHeight] / $units}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {int(ceil($logic_area / $start_utilization / $core_height / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
if {$die_width > $max_die_width} {
    error [format "die width %.3f um is over the %.1f um that the top floorplan allows" $die_width $max_die_width]
}

# Make the rows and tracks
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(TRACKS_SCRIPT)
set_layers

# Place the pins by the plan
proc edge_span {edge low high} {
    set die [[ord::get_db_block] getDieArea]
    set units [expr {double([[ord::get_db_block] getDefUnits])}]
    set length [expr {$edge in {top bottom} ? [$die dx] / $units : [$die dy] / $units}]
    format "%s:%.3f-%.3f" $edge [expr {$low * $length}] [expr {$high * $length}]
}

set placed_ports {}
foreach entry $pin_plan {
    lassign $entry pattern edge low high
    set names {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {$name in $placed_ports} continue
        lappend names $name
        lappend placed_ports $name
    }
    if {![llength $names]} {
        error "pin plan: no port left for $pattern"
    }
    set_io_pin_constraint -pin_names $names -region [edge_span $edge $low $high]
    puts "pins: [llength $names] of $pattern on [edge_span $edge $low $high]"
}
set unplanned {}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed_ports} {
        lappend unplanned [get_full_name $port]
    }
}
if {[llength $unplanned]} {
    error "pin plan: no edge for [join $unplanned]"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

puts [format "utilization %.1f%% (cells %.1f um2 over core %.1f um2)" \
    [expr {100 * $logic_area / [core_area]}] $logic_area [core_area]]
save_stage 1_floorplan
