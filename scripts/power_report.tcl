# Power of one corner and window, by group and by level

set corner $::env(POWER_CORNER)
set window $::env(POWER_WINDOW)
set saif $::env(POWER_SAIF)
set report $::env(POWER_REPORT)
set tile_module $::env(POWER_TILE_MODULE)
set sram_module $::env(POWER_SRAM_MODULE)
set groups {clock register combinational macro}

set start [clock seconds]
proc say {message} {
    puts "power report: $::corner $::window: $message ([expr {[clock seconds] - $::start}] s)"
}

proc stop {message} {
    puts "power report: $::corner $::window: ERROR $message"
    exit 2
}

# Check the inputs before reading anything
set libs [concat $::env(POWER_LIBS) $::env(POWER_MACRO_LIBS)]
if {[llength $::env(POWER_LIBS)] == 0} {
    stop "no standard-cell libraries for $corner"
}
set inputs [concat $libs [list $::env(POWER_TOP_NETLIST) $::env(POWER_TILE_NETLIST) $::env(POWER_TOP_SPEF) \
    $::env(POWER_TILE_SPEF) $saif $::env(POWER_SDC)]]
foreach input $inputs {
    if {$input eq "" || ![file exists $input]} {
        stop "input '$input' is missing"
    }
}
sta::set_thread_count $::env(POWER_THREADS)

# Read the corner's cells, the macros and both netlists
foreach lib $libs {
    if {[catch {read_liberty $lib} message]} {
        stop "$lib was not read: $message"
    }
}
say "read [llength $libs] libraries"
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
if {[catch {link_design colugo_rsu} message]} {
    stop "the netlists did not link: $message"
}
read_sdc $::env(POWER_SDC)

# Find the tiles and the SRAMs
set tiles {}
set srams {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master eq $tile_module} {
        lappend tiles [get_full_name $cell]
    } elseif {$master eq $sram_module} {
        lappend srams $cell
    }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 8 || [llength $srams] != 8} {
    stop "the top holds [llength $tiles] instances of $tile_module and [llength $srams] of $sram_module, not 8 each"
}

# Annotate the top's nets, then each tile's own nets
read_spef $::env(POWER_TOP_SPEF)
foreach tile $tiles {
    read_spef -path $tile $::env(POWER_TILE_SPEF)
}
report_parasitic_annotation > $report.parasitics
puts [exec cat $report.parasitics]
say "parasitics of the top from $::env(POWER_TOP_SPEF), of the tiles from $::env(POWER_TILE_SPEF)"

# Read the window's activity
read_saif -scope $::env(POWER_SCOPE) $saif
say "activity from $saif"
report_activity_annotation > $report.annotation
puts [exec cat $report.annotation]

# Report the timer's own groups
report_power -digits 6 > $report.groups
puts [exec cat $report.groups]
say "groups reported"
set timer_groups [dict create]
foreach line [split [exec cat $report.groups] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 6 && [lindex $words 0] in {Sequential Combinational Clock Macro Pad Total}} {
        foreach value [lrange $words 1 4] {
            if {![string is double -strict $value]} {
                stop "report line not understood: $line"
            }
        }
        dict set timer_groups [lindex $words 0] [lrange $words 1 4]
    }
}
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![dict exists $timer_groups $group]} {
        stop "report_power gave no $group line"
    }
}

# Sort every leaf cell into a level and a group as the timer does: macros, then cells whose outputs are all
# on a clock network, then registers, then the rest
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set sram_names {}
foreach cell $srams {
    lappend sram_names [get_full_name $cell]
}
set scene [sta::cmd_scene]
set sums [dict create]

# Mark the standard cells on the SRAMs' nets, whose power rests partly on the SRAM's pin loads and slews
set at_sram [dict create]
foreach cell $srams {
    foreach pin [get_pins -of_objects $cell] {
        foreach net [get_nets -quiet -of_objects $pin] {
            foreach other [get_pins -quiet -of_objects $net] {
                set owner [get_full_name [get_cells -of_objects $other]]
                if {$owner ni $sram_names} {
                    dict set at_sram $owner 1
                }
            }
        }
    }
}

proc accumulate {key values} {
    global sums
    if {![dict exists $sums $key]} {
        dict set sums $key {0.0 0.0 0.0 0.0}
    }
    set total {}
    foreach sum [dict get $sums $key] value [lrange $values 0 3] {
        lappend total [expr {$sum + $value}]
    }
    dict set sums $key $total
}

proc add_cell {level cell} {
    global registers sram_names scene at_sram
    set name [get_full_name $cell]
    if {$name in $sram_names} {
        set group macro
    } else {
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        set clock [expr {[llength $outputs] > 0}]
        foreach pin $outputs {
            if {![sta::is_clock $pin]} {
                set clock 0
                break
            }
        }
        if {$clock} {
            set group clock
        } elseif {[dict exists $registers $name]} {
            set group register
        } else {
            set group combinational
        }
    }
    set values [sta::instance_power $cell $scene]
    accumulate [list $level $group] $values
    if {[dict exists $at_sram $name]} {
        accumulate {at_sram all} $values
    }
}

foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq $tile_module} continue
    add_cell [expr {[get_full_name $cell] in $sram_names ? "srams" : "top"}] $cell
}
say "top cells sorted"
foreach tile $tiles {
    foreach cell [get_cells $tile/*] {
        add_cell $tile $cell
    }
}

# The groups of the levels must add up to the timer's own lines. The timer adds its groups up in single
# precision, which left up to 3.3e-4 of the combinational leakage in the idle window, so the margin is 1e-3.
set timer_name [dict create clock Clock register Sequential combinational Combinational macro Macro]
foreach group $groups {
    set sum {0.0 0.0 0.0 0.0}
    dict for {key values} $sums {
        if {[lindex $key 1] eq $group && [lindex $key 0] ne "at_sram"} {
            set next {}
            foreach a $sum b $values {
                lappend next [expr {$a + $b}]
            }
            set sum $next
        }
    }
    set line [dict get $timer_groups [dict get $timer_name $group]]
    foreach mine $sum theirs $line {
        if {abs($mine - $theirs) > 1e-3 * abs($theirs) + 1e-9} {
            stop "the $group cells add up to $sum W, the timer's line says $line"
        }
    }
}
if {[lindex [dict get $timer_groups Pad] 3] != 0.0} {
    stop "the timer reports pad power, which no level holds"
}

# Write the table: level, group, internal, switching, leakage and total power in W
set handle [open $report.partial w]
puts $handle "# corner $corner window $window saif $saif"
foreach level [concat top $tiles srams] {
    foreach group $groups {
        if {[dict exists $sums [list $level $group]]} {
            puts $handle "$level $group [dict get $sums [list $level $group]]"
        }
    }
}
if {[dict size $at_sram] == 0} {
    stop "no standard cell was found on the SRAMs' nets"
}
set at_sram_power [expr {[dict exists $sums {at_sram all}] ? [dict get $sums {at_sram all}] : {0.0 0.0 0.0 0.0}}]
puts $handle "at_sram [dict size $at_sram] $at_sram_power"
puts $handle "design total [dict get $timer_groups Total]"
close $handle
file rename -force $report.partial $report
say "table in $report"
