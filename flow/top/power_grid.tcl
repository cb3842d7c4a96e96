# Top power grid

source flow/common.tcl
load_stage 2_scan_swap

set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
proc um {value} { expr {$value / $::units} }
set die [$block getDieArea]
set core [$block getCoreArea]

# Connect the supplies of the cells, SRAMs and tiles
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the bumps on a 25 um checkerboard centred on the die: VDD on even columns and rows, VSS on odd ones,
# so that each rail has pads every 50 um and the two rails sit 25 um apart in both directions
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set bump_columns [expr {int(floor(($die_width - $bump_size) / $bump_stagger)) + 1}]
set bump_rows [expr {int(floor(($die_height - $bump_size) / $bump_stagger)) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_stagger) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_stagger) / 2}]
set bumps {}
for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row [expr {$column % 2}]} {$row < $bump_rows} {incr row 2} {
        set net [expr {$column % 2 ? "VSS" : "VDD"}]
        lappend bumps [list $net [expr {$bump_x0 + $column * $bump_stagger}] [expr {$bump_y0 + $row * $bump_stagger}]]
    }
}
puts [format "bumps: %d pads of %.0f um, %d columns from x %.3f and %d rows from y %.3f" \
    [llength $bumps] $bump_size $bump_columns $bump_x0 $bump_rows $bump_y0]

# Core grid: rails, straps as in the tile, then M7 to M9
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset

# Put two M9 straps of each rail under every column of its pads; a strap's offset places its centre line
set core_x [um [$core xMin]]
foreach net {VDD VSS} first {0 1} {
    foreach shift $bump_strap_offsets {
        set centre [expr {$bump_x0 + $first * $bump_stagger + $shift}]
        add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr {2 * $bump_stagger}] \
            -offset [expr {$centre - $core_x}] -nets $net
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Tiles: the core's M7 straps land on their M6 supply pins
define_pdn_grid -name tiles -macro -cells $tile_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAMs: the core's M5 straps run on over them and take their M4 supply pins
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

# Stop on a supply pin left open
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    error "power grid: [llength $open] supply pins are open, such as [lindex $open 0]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Write the feed points as sign-off's power sources: each pad feeds the M9 straps under it, at points
# either side of its centre
set points [dict create VDD {} VSS {}]
foreach bump $bumps {
    lassign $bump net x y
    foreach shift $bump_strap_offsets {
        foreach along $bump_feed_offsets {
            dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {$x + $shift}] [expr {$y + $along}]]
        }
    }
}
set feeds [open $build/power_sources.toml w]
foreach net {VDD VSS} {
    puts $feeds "sources.$net = \[\n    [join [dict get $points $net] ",\n    "]\n\]"
}
close $feeds
puts "power grid: every supply pin is connected; feed points VDD [llength [dict get $points VDD]], VSS [llength [dict get $points VSS]] in $build/power_sources.toml"
save_stage 3_power_grid
