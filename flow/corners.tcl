# Timing corners after placement

# Read the three corners of the kit: slow for setup, fast for hold, typical for clock slew
proc read_corner_libraries {} {
    define_corners slow typical fast
    foreach corner {slow typical fast} variable {SLOW_LIBS TYPICAL_LIBS FAST_LIBS} {
        foreach lib $::env($variable) {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $::dont_use
}

# Reopen a checkpoint with every corner
proc load_corners {name} {
    read_corner_libraries
    read_db $::build/$name.odb
}

# Read the constraints of the built tree. Port budgets then count from the mean arrival at the registers.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Free the scan enable for repair, so that the scan inputs get hold repair in the same session as the data
# inputs. With scan_en held at 0 the scan inputs are not timed, and with it held at 1 the timer passes no
# edge through a clock gate. scan_en's own paths are timed in shift, against the 5 ns cycle less its 2 ns
# input delay, to every load. Here their setup is bound more tightly by scan_enable_max_delay from the port,
# counted with the functional input delay, so that repair gives scan_en a tree; left unbound, slew repair
# alone built a chain of 60 buffers that took 3 ns across the top. Their hold is left out of repair, because
# repairing it changes the routed tile that release 1.1 froze; shift timing checks it instead.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
    set_max_delay $::scan_enable_max_delay -ignore_clock_latency -from [get_ports scan_en]
}

# Take the layout tool's own repair options, where the tools folder gives them
proc apply_tool_options {} {
    if {[info exists ::env(FLOW_TOOL_OPTIONS)] && $::env(FLOW_TOOL_OPTIONS) ne ""} {
        source $::env(FLOW_TOOL_OPTIONS)
    }
}

# Wire values of the stage's estimates, the clock on its own low-resistance layer
proc set_estimate_rc {} {
    source $::env(RC_SCRIPT)
    set_wire_rc -clock -layer $::clock_wire_layer
}

# One line of figures for each corner
proc report_corners {stage} {
    foreach corner {slow typical fast} {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        puts [format "%s %s: setup WNS %.1f ps, hold WNS %.1f ps" $stage $corner $setup $hold]
    }
    puts [format "%s: setup TNS %.1f ps, %d setup and %d hold ends failing" $stage \
        [total_negative_slack -max] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}
