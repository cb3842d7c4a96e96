# Top global placement

source flow/common.tcl
load_stage 3_power_grid
read_constraints
set_layers

set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
proc um {value} { expr {$value / $::units} }

# Find the band outlines from the placed macros
set core [$block getCoreArea]
proc box_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "bands: no instance $name"
    }
    $inst getBBox
}
set tile_count [expr {$tile_columns * $tile_rows}]
set last_tile [expr {$tile_count - 1}]
set north_row_top [[box_of u_tile0] yMax]
set south_row_bottom [[box_of u_tile1] yMin]
set columns_west [[box_of u_tile0] xMin]
set columns_east [[box_of u_bank$last_tile.u_sram] xMax]
set band_boxes [dict create \
    north [list [list [$core xMin] $north_row_top [$core xMax] [$core yMax]]] \
    south [list [list [$core xMin] [$core yMin] [$core xMax] $south_row_bottom]] \
    west [list [list [$core xMin] $south_row_bottom $columns_west $north_row_top]] \
    east [list [list $columns_east $south_row_bottom [$core xMax] $north_row_top]]]

# Each bank takes the gap beside its tile and the room under its SRAM
for {set tile 0} {$tile < $tile_count} {incr tile} {
    set tile_box [box_of u_tile$tile]
    set sram_box [box_of u_bank$tile.u_sram]
    dict set band_boxes bank$tile [list \
        [list [$tile_box xMax] [$tile_box yMin] [$sram_box xMin] [$tile_box yMax]] \
        [list [$sram_box xMin] [$tile_box yMin] [$sram_box xMax] [$sram_box yMin]]]
}

# Give each named cell the band of the first pattern that matches it
proc band_of_name {name} {
    foreach entry $::band_members {
        lassign $entry pattern band
        if {[string match $pattern $name]} {
            return $band
        }
    }
    return ""
}
proc is_unnamed {inst} {
    regexp {^_\d+_$} [$inst getName]
}

# Give unnamed logic the band of the named cells in its cone: first those it drives, else those that
# drive it. Tiles and ports count for neither, and a cone that reaches two bands leaves its cell free,
# except that logic which feeds tiles alone goes with the one bank that drives it, beside its tile.
proc cone_bands {inst direction} {
    set key [$inst getId]
    if {[info exists ::cone($direction,$key)]} {
        return $::cone($direction,$key)
    }
    set ::cone($direction,$key) {}
    set found {}
    foreach iterm [$inst getITerms] {
        if {$direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
            set next [$other getInst]
            if {[is_unnamed $next]} {
                lappend found {*}[cone_bands $next $direction]
            } elseif {[set band [band_of_name [$next getName]]] ne ""} {
                lappend found $band
            }
        }
    }
    set ::cone($direction,$key) [lsort -unique $found]
}

set members [dict create]
set free 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    if {[is_unnamed $inst]} {
        set bands [cone_bands $inst forward]
        if {![llength $bands]} {
            set bands [cone_bands $inst backward]
            set banks [lsearch -all -inline -glob $bands bank*]
            if {[llength $banks] == 1} {
                set bands $banks
            }
        }
        set band [expr {[llength $bands] == 1 ? [lindex $bands 0] : ""}]
    } else {
        set band [band_of_name [$inst getName]]
    }
    if {$band eq ""} {
        incr free
        continue
    }
    dict lappend members $band $inst
}

# Make each band a placement region that holds its cells. The placer closes a region to all other cells,
# so the free ones and its own buffers go to the channels.
dict for {band boxes} $band_boxes {
    if {![dict exists $members $band]} {
        error "bands: no cell belongs to the $band band"
    }
    set region [odb::dbRegion_create $block $band]
    $region setRegionType INCLUSIVE
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set area [expr {$area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    }
    set group [odb::dbGroup_create $region $band]
    set cell_area 0.0
    foreach inst [dict get $members $band] {
        $group addInst $inst
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    puts [format "band %-6s %5d cells, %7.1f um2 in %7.1f um2 (%.0f%%)" $band [llength [dict get $members $band]] \
        $cell_area $area [expr {100 * $cell_area / $area}]]
}
puts "bands: $free cells left free"

# Place without timing weights. The bands already hold each block's logic near its pins, and the
# timing-driven mode left its early buffer chains on the broadcast nets (18,000 buffers and -16 ps at
# detailed placement, against 16,000 and +5 ps without it, over two seeds).
global_placement -routability_driven -density $place_density

# Take the regions away again, so that repair buffers and legalization may use any row
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# Give every load of a constant its own tie cell beside it
repair_tie_fanout -separation 0.5

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 4_global_place
