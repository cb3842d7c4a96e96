# Clock skew across the tile and the top

set level $::env(FLAT_SKEW_LEVEL)
set corner $::env(FLAT_SKEW_CORNER)
set database $::env(FLAT_SKEW_DB)
set results $::env(FLAT_SKEW_RESULTS)
set limit_ps $::env(FLAT_SKEW_LIMIT_PS)
set tile_module rsu_tile
set tile_clock_pin clk

# Sinks on one clock net above which the net counts as unbuffered. The tile's built tree has leaf nets of at
# most 34 registers, while an untouched net of a placed block carries hundreds or thousands.
set unbuffered_sinks 64

proc stop {status message} {
    puts "flat skew: $message"
    exit $status
}

# Check the inputs before reading anything
set inputs [list $database $::env(FLAT_SKEW_SDC)]
if {$level eq "top"} {
    lappend inputs $::env(FLAT_SKEW_TILE_RESULTS)
}
foreach input $inputs {
    if {![file exists $input]} {
        stop 2 "ERROR $input is missing"
    }
}
if {$level ni {tile top}} {
    stop 2 "ERROR level $level is neither tile nor top"
}
set_thread_count $::env(FLAT_SKEW_THREADS)

# Read the corner's libraries, the database and the constraints
foreach lib [concat $::env(FLAT_SKEW_LIBS) $::env(FLAT_SKEW_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $database
set design [[ord::get_db_block] getName]
puts "flat skew: $level $design from $database at the $corner corner"

# Tell the SDC that the tree is built, so that its port budgets count from the mean arrival
set clock_tree_built 1
read_sdc $::env(FLAT_SKEW_SDC)

# Take out the derates, so that each pin has one arrival and the spread is skew, not margin
unset_timing_derate
set_propagated_clock [all_clocks]

# Annotate the nets: extracted parasitics where given, estimates from placement otherwise
set spef $::env(FLAT_SKEW_SPEF)
if {$spef ne ""} {
    if {![file exists $spef]} {
        stop 2 "ERROR $spef is missing"
    }
    read_spef $spef
    set parasitics $spef
} else {
    source $::env(RC_SCRIPT)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "flat skew: parasitics from $parasitics"

# Drop the tile macros from a list of clock pins
proc without_tiles {pins} {
    set kept {}
    foreach pin $pins {
        if {[get_property [get_property $pin instance] ref_name] ne $::tile_module} {
            lappend kept $pin
        }
    }
    return $kept
}

# Clock sinks of the level: edge-triggered registers, and at the top the tiles' clock pins
set sinks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set rise [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    set fall [all_registers -fall_clock $clock -edge_triggered -clock_pins]
    set tiles {}
    if {$level eq "top"} {
        set tile_cells [get_cells -quiet -filter "ref_name == $tile_module" *]
        set rise [without_tiles $rise]
        set fall [without_tiles $fall]
        if {$name eq "clk"} {
            foreach cell $tile_cells {
                lappend tiles [get_pins [get_name $cell]/$tile_clock_pin]
            }
        }
    }
    dict set sinks $name [dict create rise $rise fall $fall tiles $tiles]
    puts "flat skew: clock $name reaches [llength $rise] rising-edge and [llength $fall] falling-edge register or macro clock pins\
          and [llength $tiles] tiles"
}

# Refuse a level whose tree is not built: its propagated arrivals would stand for a single ideal net
set not_built {}
set net_sinks {}
dict for {name groups} $sinks {
    foreach pin [concat [dict get $groups rise] [dict get $groups fall] [dict get $groups tiles]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            lappend not_built "[get_full_name $pin] is on no net"
            continue
        }
        dict incr net_sinks [get_full_name $net]
    }
}
set largest 0
dict for {net count} $net_sinks {
    if {$count > $largest} {
        set largest $count
        set largest_net $net
    }
}
if {$largest > $unbuffered_sinks} {
    lappend not_built "net $largest_net drives $largest clock sinks, more than $unbuffered_sinks"
}
set tree_built [expr {[llength $not_built] == 0}]
if {$tree_built} {
    puts "flat skew: $design has a clock tree, largest leaf net $largest sinks ($largest_net)"
} elseif {$level eq "tile"} {
    stop 2 "ERROR $design in $database has no clock tree: [join $not_built {; }]"
} else {
    puts "flat skew: $design in $database has no clock tree: [join $not_built {; }]"
    set sinks {}
}

# Arrival of the active edge at each sink, in ps from the clock's own edge
proc spread {pins transition edge_time} {
    set low ""
    set high ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_$transition]
        if {![string is double -strict $arrival]} {
            stop 2 "ERROR no arrival at [get_full_name $pin]"
        }
        set arrival [expr {$arrival - $edge_time}]
        if {$low eq "" || $arrival < $low} {
            set low $arrival
            set low_pin [get_full_name $pin]
        }
        if {$high eq "" || $arrival > $high} {
            set high $arrival
            set high_pin [get_full_name $pin]
        }
    }
    if {$low eq ""} {
        return {}
    }
    return [dict create count [llength $pins] min $low max $high min_pin $low_pin max_pin $high_pin]
}

proc merge {first second} {
    if {$first eq {}} {
        return $second
    }
    if {$second eq {}} {
        return $first
    }
    set result $first
    dict set result count [expr {[dict get $first count] + [dict get $second count]}]
    if {[dict get $second min] < [dict get $first min]} {
        dict set result min [dict get $second min]
        dict set result min_pin [dict get $second min_pin]
    }
    if {[dict get $second max] > [dict get $first max]} {
        dict set result max [dict get $second max]
        dict set result max_pin [dict get $second max_pin]
    }
    return $result
}

proc describe {figures} {
    return [format "%d sinks, %.1f to %.1f ps (%s to %s), skew %.1f ps" [dict get $figures count] \
        [dict get $figures min] [dict get $figures max] [dict get $figures min_pin] [dict get $figures max_pin] \
        [expr {[dict get $figures max] - [dict get $figures min]}]]
}

# Measure the level's own registers
set own {}
set tile_pins {}
dict for {name groups} $sinks {
    set waveform {}
    foreach edge [[get_clocks $name] waveform] {
        lappend waveform [sta::time_sta_ui $edge]
    }
    set figures [merge [spread [dict get $groups rise] rise [lindex $waveform 0]] \
                       [spread [dict get $groups fall] fall [lindex $waveform 1]]]
    if {$figures ne {}} {
        dict set own $name $figures
        puts "flat skew: $corner $design $name registers: [describe $figures]"
    }
    set at_tiles [spread [dict get $groups tiles] rise [lindex $waveform 0]]
    if {$at_tiles ne {}} {
        dict set tile_pins $name $at_tiles
        puts "flat skew: $corner $design $name at the tile clock pins: [describe $at_tiles]"
    }
}

# The tile's session hands its figures to the top's session
if {$level eq "tile"} {
    if {![dict exists $own clk]} {
        stop 2 "ERROR $design has no register on clk"
    }
    set handle [open $results w]
    puts $handle [dict create database $database parasitics $parasitics corner $corner clocks $own]
    close $handle
    stop 0 "wrote $results"
}

# Read the tile's figures of the same corner
set handle [open $::env(FLAT_SKEW_TILE_RESULTS)]
set tile [read $handle]
close $handle
if {[dict get $tile corner] ne $corner} {
    stop 2 "ERROR the tile's figures are for the [dict get $tile corner] corner, not $corner"
}
set tile_inside [dict get $tile clocks clk]
set tile_spread [expr {[dict get $tile_inside max] - [dict get $tile_inside min]}]
puts "flat skew: $corner tile clk registers from [dict get $tile database] ([dict get $tile parasitics]):\
      [describe $tile_inside]"

# Without a tree at the top only the tile's own spread is known, which is a lower bound of the flat skew
set report [open $results w]
puts $report "corner $corner"
puts $report "top $database ($parasitics)"
puts $report "tile [dict get $tile database] ([dict get $tile parasitics])"
if {!$tree_built} {
    puts $report [format "clk tile alone %.1f ps" $tile_spread]
    close $report
    if {$tile_spread > $limit_ps} {
        stop 1 [format "FAIL %s clk: the tile alone spans %.1f ps, so the flat skew is over the limit of %g ps" \
            $corner $tile_spread $limit_ps]
    }
    stop 2 [format "ERROR %s has no clock tree in %s (%s). The tile alone spans %.1f ps at the %s corner;\
        the flat skew is not measured." $design $database [join $not_built {; }] $tile_spread $corner]
}

# Flat figures: each tile's registers sit at the tile pin's arrival plus the tile's own latency
set status 0
dict for {name groups} $sinks {
    set flat {}
    if {[dict exists $own $name]} {
        set flat [dict get $own $name]
    }
    if {[dict exists $tile_pins $name]} {
        set at_pins [dict get $tile_pins $name]
        set through [dict create count [expr {[dict get $at_pins count] * [dict get $tile_inside count]}] \
            min [expr {[dict get $at_pins min] + [dict get $tile_inside min]}] \
            max [expr {[dict get $at_pins max] + [dict get $tile_inside max]}] \
            min_pin "[dict get $at_pins min_pin] + [dict get $tile_inside min_pin]" \
            max_pin "[dict get $at_pins max_pin] + [dict get $tile_inside max_pin]"]
        set flat [merge $flat $through]
    }
    if {$flat eq {}} {
        continue
    }
    set skew [expr {[dict get $flat max] - [dict get $flat min]}]
    puts $report [format "%s flat %.1f ps" $name $skew]
    if {$skew > $limit_ps} {
        puts "flat skew: FAIL $corner $name: [describe $flat], over the limit of $limit_ps ps"
        set status 1
    } else {
        puts "flat skew: PASS $corner $name: [describe $flat], limit $limit_ps ps"
    }
}
close $report
exit $status
