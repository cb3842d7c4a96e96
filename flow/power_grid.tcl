# Power grid

source flow/common.tcl
load_stage 2_scan_swap

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Stop on a cell whose supply is left open
set open {}
foreach inst [[ord::get_db_block] getInsts] {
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
puts "power grid: every supply pin is connected"

# Close the stripes between the strap pairs to the tile's router
set block [ord::get_db_block]
set die [$block getDieArea]
set stripe_layer_object [[ord::get_db_tech] findLayer $stripe_layer]
set spans [stripe_spans $stripe_layer $stripe_tracks]
foreach span $spans {
    lassign $span low high
    odb::dbObstruction_create $block $stripe_layer_object [$die xMin] $low [$die xMax] $high
}
puts [format "power grid: %d stripes of %d %s tracks closed to the tile's wires" [llength $spans] $stripe_tracks $stripe_layer]
save_stage 3_power_grid
