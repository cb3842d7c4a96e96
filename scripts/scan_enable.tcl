# Scan enable timing

# Follow scan_en from its port through buffers, inverters and hierarchy to the pins that use it. Each load
# comes back as {pin kind}, the kind being a scan flop's enable, a clock gate's test enable, or any other
# pin (a gate whose output goes on, or a block's pin).
proc scan_enable_loads {} {
    set loads {}
    set nets [get_nets scan_en]
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set name [get_full_name $pin]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                if {[get_property $pin is_hierarchical]} {
                    lappend next [get_nets [get_full_name $pin]]
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                switch -glob $master {
                    BUF* - INV* {
                        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
                    }
                    SDF* { lappend loads [list $pin scan_flop] }
                    ICG* { lappend loads [list $pin clock_gate] }
                    default { lappend loads [list $pin other] }
                }
            }
        }
        set nets $next
    }
    return $loads
}

# Find the worst slack of the scan_en paths through one load, or empty where no such path is timed. A
# flop's or clock gate's check is read at its pin. Elsewhere the paths are searched from the port, because a
# gate's pin reads a slack even where nothing behind it is timed.
proc scan_enable_slack {pin kind delay} {
    if {$kind ne "other"} {
        set slack [get_property $pin slack_$delay]
        if {$slack eq "INF" || abs($slack) > 1e20} {
            return ""
        }
        return $slack
    }
    set path_ends [find_timing_paths -from [get_ports scan_en] -through $pin -path_delay $delay -group_path_count 1]
    if {[llength $path_ends] == 0} {
        set path_ends [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay $delay -group_path_count 1]
    }
    if {[llength $path_ends] == 0} {
        return ""
    }
    return [get_property [lindex $path_ends 0] slack]
}

# Time scan_en to every load in this mode and write the figures and the two worst paths. In func the mode
# holds the port at 0, so no load is timed; in shift every load must be timed and met.
proc scan_enable_report {mode directory label} {
    set loads [scan_enable_loads]
    if {[llength $loads] == 0} {
        error "scan enable: scan_en reaches no load"
    }
    set kinds [dict create]
    set untimed [dict create max 0 min 0]
    set worst [dict create max {} min {}]
    set kind_worst [dict create]
    set worst_pin [dict create max {} min {}]
    set examples {}
    foreach load $loads {
        lassign $load pin kind
        dict incr kinds $kind
        foreach delay {max min} {
            set slack [scan_enable_slack $pin $kind $delay]
            if {$slack eq ""} {
                dict incr untimed $delay
                if {[llength $examples] < 5} {
                    lappend examples "[get_full_name $pin] ($kind, $delay)"
                }
                continue
            }
            if {![dict exists $kind_worst $kind $delay] || $slack < [dict get $kind_worst $kind $delay]} {
                dict set kind_worst $kind $delay $slack
            }
            if {[dict get $worst $delay] eq "" || $slack < [dict get $worst $delay]} {
                dict set worst $delay $slack
                dict set worst_pin $delay [get_full_name $pin]
            }
        }
    }

    set report [open $directory/scan_enable.rpt w]
    puts $report "scan_en to its loads, $label"
    puts $report "loads: [join [lmap {kind count} $kinds { format "%d %s" $count $kind }] {, }]"
    puts $report "untimed loads: setup [dict get $untimed max], hold [dict get $untimed min]"
    foreach example $examples {
        puts $report "  untimed: $example"
    }
    dict for {kind count} $kinds {
        set line [format "%-11s %6d loads" $kind $count]
        foreach delay {max min} side {setup hold} {
            if {[dict exists $kind_worst $kind $delay]} {
                append line [format ", worst %s %.1f ps" $side [dict get $kind_worst $kind $delay]]
            }
        }
        puts $report $line
    }
    puts $report "\nWorst setup and hold paths from scan_en\n"
    close $report
    foreach delay {max min} {
        report_checks -from [get_ports scan_en] -path_delay $delay -group_path_count 1 -fields {slew capacitance fanout} \
            -digits 1 >> $directory/scan_enable.rpt
    }

    set figures [dict create loads [llength $loads] untimed_setup [dict get $untimed max] \
        untimed_hold [dict get $untimed min] setup_ps [dict get $worst max] hold_ps [dict get $worst min] \
        setup_end [dict get $worst_pin max] hold_end [dict get $worst_pin min]]
    dict for {key value} $figures {
        if {$value eq ""} {
            dict set figures $key none
        } elseif {[string match *_ps $key]} {
            dict set figures $key [format %.1f $value]
        }
    }
    return $figures
}

# Judge one mode's figures, with the reason
proc scan_enable_verdict {mode figures} {
    set loads [dict get $figures loads]
    set setup_untimed [dict get $figures untimed_setup]
    set hold_untimed [dict get $figures untimed_hold]
    if {$mode eq "func"} {
        if {$setup_untimed != $loads || $hold_untimed != $loads} {
            return [list 0 "scan_en is timed to [expr {$loads - min($setup_untimed, $hold_untimed)}] loads in func, where the port is held at 0"]
        }
        return [list 1 "held at 0 in func, none of $loads loads timed"]
    }
    if {$setup_untimed > 0 || $hold_untimed > 0} {
        return [list 0 "$setup_untimed of $loads loads untimed for setup and $hold_untimed for hold"]
    }
    foreach side {setup hold} {
        if {[dict get $figures ${side}_ps] < 0} {
            return [list 0 "$side [dict get $figures ${side}_ps] ps at [dict get $figures ${side}_end]"]
        }
    }
    return [list 1 "all $loads loads timed, setup [dict get $figures setup_ps] ps, hold [dict get $figures hold_ps] ps"]
}
