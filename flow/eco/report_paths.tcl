# Paths of the change on the patched top

source flow/common.tcl
source flow/top/back_end.tcl
read_corner_libraries
read_db $build/12_final.odb
foreach corner {slow typical fast} {
    read_spef -corner $corner $::env(FLOW_OUT)/$level.spef
}
read_tree_constraints
set reports $::env(FLOW_OUT)/reports

# Endpoints: the eight SRAM enable registers and the tiles' force pins
set enables [get_pins -hierarchical u_bank*.sram_clock_on_q*/D]
set tile_force [get_pins u_tile*/clock_gate_force]
set force_register [get_cells u_ring_node.u_clock_gate_force_sync.sync_stage2*]
if {[llength $enables] != 8 || [llength $tile_force] != 8 || [llength $force_register] != 1} {
    error "eco paths: found [llength $enables] enable pins, [llength $tile_force] tile force pins and [llength $force_register] force registers"
}

# Report each group at the slow and the fast corner
set summary [open $reports/eco_paths.txt w]
foreach {label from to} [list \
        "force to SRAM enables" $force_register $enables \
        "force to tile force pins" $force_register $tile_force \
        "operand pins to SRAM enables" [get_ports operand_*] $enables \
        "every start to SRAM enables" {} $enables] {
    set from_args [expr {$from eq "" ? {} : [list -from $from]}]
    foreach {corner delay} {slow max fast min} {
        set paths [find_timing_paths {*}$from_args -to $to -corner $corner -path_delay $delay -group_path_count 100 \
            -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            error "eco paths: no $label path at $corner"
        }
        set worst [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
        set line [format "eco paths: %s, %s %s slack %.1f ps over %d ends" $label $corner \
            [expr {$delay eq "max" ? "setup" : "hold"}] $worst [llength $paths]]
        puts $line
        puts $summary $line
    }
}
close $summary

report_checks {*}[list -from $force_register] -to $enables -corner slow -path_delay max -group_path_count 8 \
    -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 > $reports/eco_force_setup.rpt
report_checks -to $enables -corner slow -path_delay max -group_path_count 8 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $reports/eco_enable_setup.rpt
report_checks -to $enables -corner fast -path_delay min -group_path_count 8 -endpoint_path_count 1 -digits 1 \
    > $reports/eco_enable_hold.rpt
