# Top floorplan

source flow/common.tcl
read_views
read_verilog $::env(FLOW_NETLIST)
link_design $::env(FLOW_TOP)
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set units [expr {double([$block getDefUnits])}]
proc um {value} { expr {$value / $::units} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Find the macros by master
proc instances_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}
set tiles [instances_of $tile_master]
set srams [instances_of $sram_master]
set tile_count [expr {$tile_columns * $tile_rows}]
if {[llength $tiles] != $tile_count || [llength $srams] != $tile_count} {
    error "floorplan: found [llength $tiles] tiles and [llength $srams] SRAMs, the plan has $tile_count of each"
}
set tile_width [um [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [um [[[lindex $tiles 0] getMaster] getHeight]]
set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
puts [format "macros: %d tiles of %.3f x %.3f um, %d SRAMs of %.3f x %.3f um" \
    [llength $tiles] $tile_width $tile_height [llength $srams] $sram_width $sram_height]

# Count the scan flops at their swapped size, so that the starting utilization holds at placement
set swap_growth 0.0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_L$} $name -> drive]} continue
    set scan [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    set swap_growth [expr {$swap_growth + [um [expr {[$scan getWidth] - [[$inst getMaster] getWidth]}]] * [um [$scan getHeight]]}]
}
set logic_area [expr {[cell_area] + $swap_growth}]
set macro_area [expr {$tile_count * ($tile_width * $tile_height + $sram_width * $sram_height)}]
puts [format "cell area %.1f um2 (%.1f of it from the scan swap), macro area %.1f um2" $logic_area $swap_growth $macro_area]

# Size the core at the starting utilization and aspect ratio, in whole rows and sites
foreach lib [$db getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} break
}
set site_width [um [$found getWidth]]
set row_height [um [$found getHeight]]
set core_target [expr {($logic_area + $macro_area) / $start_utilization}]
set core_height [expr {round(sqrt($core_target / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_target / $core_height / $site_width) * $site_width}]

# Keep the frozen core, and report the size that this netlist alone would give beside it
puts [format "derived core %.3f x %.3f um, frozen core %.3f x %.3f um" $core_width $core_height {*}$frozen_core]
lassign $frozen_core core_width core_height

# Lay out the columns: tile, gap, bank, then a channel up to the next column
set column_width [expr {$tile_width + $bank_gap + $sram_width}]
set column_pitch [expr {floor(($column_width + $max_channel) / $macro_step_x) * $macro_step_x}]
set column_channel [expr {$column_pitch - $column_width}]
set columns_width [expr {$tile_columns * $column_pitch - $column_channel}]

# Lay out the rows on the row step
set row_pitch [expr {floor(($tile_height + $max_channel) / $row_step) * $row_step}]
set row_channel [expr {$row_pitch - $tile_height}]
set rows_height [expr {$row_pitch + $tile_height}]
if {$row_channel < 0 || $column_channel < 0} {
    error "floorplan: no room for the channels"
}

# Split what is left evenly between the bands, the west one on the macro step and the south one on the row step
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set west_band [snap [expr {($core_width - $columns_width) / 2}] $macro_step_x]
set south_band [expr {round(($core_height - $rows_height) / 2 / $row_step) * $row_step}]
set north_band [expr {$core_height - $rows_height - $south_band}]
set east_band [expr {$core_width - $columns_width - $west_band}]
foreach {band size} [list west $west_band east $east_band south $south_band north $north_band] {
    if {$size < 5 * $row_height} {
        error [format "floorplan: the %s band is %.2f um, too narrow for its logic" $band $size]
    }
}
puts [format "core %.3f x %.3f um, die %.3f x %.3f um (%.2f:1)" $core_width $core_height $die_width $die_height \
    [expr {$die_width / $die_height}]]
puts [format "bands: west %.3f, east %.3f, south %.3f, north %.3f um" $west_band $east_band $south_band $north_band]
puts [format "channels: %.3f um between columns, %.3f um between rows" $column_channel $row_channel]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(TRACKS_SCRIPT)
set_layers

# Place the tiles by number: column c holds tile 2c in the north row and tile 2c+1 in the south row.
# Each bank stands upright just east of its tile, flush with the tile's north edge.
set columns_x [expr {$core_margin + $west_band}]
set south_y [expr {$core_margin + $south_band}]
set orientation_of [dict create {*}$macro_orientation]
set column_x {}
for {set tile 0} {$tile < $tile_count} {incr tile} {
    set column [expr {$tile / $tile_rows}]
    set north [expr {$tile % $tile_rows == 0}]
    set x [expr {$columns_x + $column * $column_pitch}]
    set y [expr {$south_y + ($north ? $row_pitch : 0)}]
    lappend column_x $x
    set tile_inst [$block findInst u_tile$tile]
    set sram_inst [$block findInst u_bank$tile.u_sram]
    if {$tile_inst eq "NULL" || $sram_inst eq "NULL"} {
        error "floorplan: no u_tile$tile or u_bank$tile.u_sram"
    }
    place_macro -macro_name u_tile$tile -location [list $x $y] -orientation [dict get $orientation_of $tile_master]
    place_macro -macro_name u_bank$tile.u_sram \
        -location [list [expr {$x + $tile_width + $bank_gap}] [expr {$y + $tile_height - $sram_height}]] \
        -orientation [dict get $orientation_of $sram_master]
    foreach inst [list $tile_inst $sram_inst] {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro: %-14s %s at (%.3f, %.3f)" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
    }
}

# Stop on an SRAM pin off its track: the mirrored copies must keep their M4 pins on the M4 grid
set m4_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
foreach sram $srams {
    set pin [$sram findITerm addr_in\[0\]]
    set box [$pin getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[lsearch -exact $m4_grid $centre] < 0} {
        error "floorplan: [$sram getName]/addr_in\[0\] at y [um $centre] is off the M4 tracks"
    }
}
puts "macros: every SRAM pin checked lies on an M4 track"

# Close the layers under the top's wires over each macro where its abstract leaves them open
proc covers_outline {master layer} {
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] ne $layer} continue
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
            return 1
        }
    }
    return 0
}
set added 0
foreach inst [concat $tiles $srams] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    foreach layer [dict get $macro_blocked_layers [$master getName]] {
        if {[covers_outline $master $layer]} continue
        create_obstruction -layer $layer -region [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        incr added
    }
}
puts "macros: abstracts close [join [dict keys $macro_blocked_layers] { and }] on their layers, $added obstructions added"

# Pins of the lane ports over the column of their tiles
proc column_of_lane {lane} {
    expr {($lane % $::beat_lanes) / $::lanes_per_tile / $::tile_rows}
}
set placed_ports {}
set groups {}
foreach entry $lane_pins {
    lassign $entry port edge bits
    for {set bit 0} {[llength [set found [get_ports -quiet "${port}\[$bit\]"]]]} {incr bit} {
        set column [column_of_lane [expr {$bit / $bits}]]
        dict lappend groups [list $edge $column] [get_full_name $found]
        lappend placed_ports [get_full_name $found]
    }
    if {$bit == 0} {
        error "pin plan: no port $port"
    }
}
dict for {key names} $groups {
    lassign $key edge column
    set x [lindex $column_x [expr {$column * $tile_rows}]]
    set region [format "%s:%.3f-%.3f" $edge $x [expr {$x + $column_width}]]
    set_io_pin_constraint -pin_names $names -region $region
    puts "pins: [llength $names] lane pins on $region"
}

# Pins of the whole warp over the channel in the middle
set middle_column [expr {$tile_columns / 2}]
set middle_x [expr {$columns_x + $middle_column * $column_pitch - $column_channel}]
foreach entry $middle_pins {
    lassign $entry pattern edge
    set names [lmap port [get_ports $pattern] { get_full_name $port }]
    if {![llength $names]} {
        error "pin plan: no port $pattern"
    }
    set region [format "%s:%.3f-%.3f" $edge $middle_x [expr {$middle_x + $column_channel}]]
    set_io_pin_constraint -pin_names $names -region $region
    lappend placed_ports {*}$names
    puts "pins: [llength $names] of $pattern on $region"
}

# Pins of the tile scan chains by the row of their tile
set scan_names [dict create north {} south {}]
for {set tile 0} {$tile < $tile_count} {incr tile} {
    set row [expr {$tile % $tile_rows == 0 ? "north" : "south"}]
    for {set chain 0} {$chain < $tile_scan_chains} {incr chain} {
        set bit [expr {$tile * $tile_scan_chains + $chain}]
        foreach port [list scan_in\[$bit\] scan_out\[$bit\]] {
            if {![llength [get_ports -quiet $port]]} {
                error "pin plan: no port $port"
            }
            dict lappend scan_names $row $port
            lappend placed_ports $port
        }
    }
}
dict for {row names} $scan_names {
    lassign [dict get $tile_scan_pins $row] low high
    set region [format "left:%.3f-%.3f" [expr {$low * $die_height}] [expr {$high * $die_height}]]
    set_io_pin_constraint -pin_names $names -region $region
    puts "pins: [llength $names] scan ports of the $row tiles on $region"
}

# Pins of the west edge
foreach entry $west_pins {
    lassign $entry pattern low high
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
    set region [format "left:%.3f-%.3f" [expr {$low * $die_height}] [expr {$high * $die_height}]]
    set_io_pin_constraint -pin_names $names -region $region
    puts "pins: [llength $names] of $pattern on $region"
}
set unplanned [lmap port [get_ports *] { expr {[get_full_name $port] in $placed_ports ? [continue] : [get_full_name $port]} }]
if {[llength $unplanned]} {
    error "pin plan: no edge for [join $unplanned]"
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report utilization by the project's measure: cells, SRAMs and tile footprints over the core
puts [format "utilization %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100 * ($logic_area + $macro_area) / [core_area]}] $logic_area $macro_area [core_area]]
save_stage 1_floorplan
