# Flat timing of the top with its tiles

set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set reports $::env(FLAT_REPORTS)
set tile_pattern u_tile*

# Stop on a missing input rather than time the design without it
foreach input [list $top_netlist $top_spef $tile_netlist $tile_spef $::env(FLAT_SDC)] {
    if {![file exists $input]} {
        error "flat timing: $input is missing"
    }
}
file mkdir $reports
set_thread_count $::env(FLAT_THREADS)

# Read the slow corner and both netlists; the tile links as its own netlist, not its timing model
foreach lib [concat $::env(SLOW_LIBS) $::env(SRAM_LIB)] {
    read_liberty $lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier colugo_rsu
puts "flat timing: linked $top_netlist with $tile_netlist"

read_sdc $::env(FLAT_SDC)

# Annotate the top's nets and then each tile's own nets
read_spef $top_spef
set tiles {}
foreach inst [get_cells $tile_pattern] {
    if {[get_property $inst ref_name] ne "rsu_tile"} continue
    set name [get_full_name $inst]
    read_spef -path $name $tile_spef
    lappend tiles $name
}
if {[llength $tiles] != 8} {
    error "flat timing: annotated [llength $tiles] tiles, the top has 8"
}
puts "flat timing: parasitics from $top_spef and, for [join $tiles {, }], $tile_spef"

# Report the slow-corner setup paths, with ideal clocks as at placement
check_setup -verbose > $reports/check_setup.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 500 -format end > $reports/setup_ends.rpt

# Count the failing ends that cross a tile boundary, inside a tile, and at the top
set across 0
set inside 0
set own 0
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set from [get_full_name [$path startpoint]]
    set to [get_full_name [$path endpoint]]
    set from_tile [string match $tile_pattern/* $from]
    set to_tile [string match $tile_pattern/* $to]
    if {$from_tile && $to_tile && [lindex [split $from /] 0] eq [lindex [split $to /] 0]} {
        incr inside
    } elseif {$from_tile || $to_tile} {
        incr across
    } else {
        incr own
    }
}

set summary [open $reports/summary.txt w]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary "failing_endpoints [sta::endpoint_violation_count max]"
puts $summary "failing_inside_a_tile $inside"
puts $summary "failing_across_a_tile_boundary $across"
puts $summary "failing_at_the_top $own"
close $summary
puts [exec cat $reports/summary.txt]
