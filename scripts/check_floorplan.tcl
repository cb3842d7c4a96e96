# Floorplan and scan check

set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
source flow/$level.tcl
source flow/stripes.tcl

set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc pass {text} {
    puts "pass $text"
}

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {$value / $::units} }
puts "check_floorplan: $level from $def_file"

# Outline
set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {[info exists max_die_width] && $die_width > $max_die_width + 1e-6} {
    fail [format "outline: die width %.3f um is over %.1f um" $die_width $max_die_width]
} else {
    pass [format "outline: die %.3f x %.3f um" $die_width $die_height]
}
if {[info exists core_rows]} {
    set rows [llength [$block getRows]]
    if {$rows < $core_rows} {
        fail "outline: $rows rows, the floorplan has $core_rows"
    }
}

# Utilization by the project's measure: standard cells (taps, end caps and fill left out, flops not yet
# swapped at their scan size) and the footprints of macros and hardened blocks, over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> drive]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_um2 [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_um2}]
set line [format "utilization: %.1f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_um2]
if {$utilization < $start_utilization - 0.005} {
    fail "$line, under the starting $start_utilization"
} elseif {$utilization > $place_density} {
    fail "$line, over the placement density $place_density"
} else {
    pass $line
}

# Keep-outs: every standard cell inside the core and clear of the macro halos
set outside 0
set in_halo 0
set halos {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $units)}]
    lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE}} continue
    foreach halo $halos {
        lassign $halo x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr in_halo
            break
        }
    }
}
if {$outside} { fail "keep-outs: $outside cells outside the core" } else { pass "keep-outs: every cell inside the core" }
if {$in_halo} { fail "keep-outs: $in_halo cells in a macro halo" } else { pass "keep-outs: [llength $halos] macro halos clear" }

# Macro orientation
set wrong_orientation 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [[$inst getMaster] getName]
    if {[info exists macro_orientation] && [dict exists $macro_orientation $name]} {
        if {[$inst getOrient] ne [dict get $macro_orientation $name]} {
            fail "macros: [$inst getName] is [$inst getOrient], the floorplan has [dict get $macro_orientation $name]"
            incr wrong_orientation
        }
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fail "macros: [$inst getName] is not fixed"
    }
}
if {!$wrong_orientation} { pass "macros: [llength $halos] macros in their orientation" }

# Pin edges, by the pin plan of the level
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die [[ord::get_db_block] getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distances [list \
        [list left [expr {$x - [$die xMin]}] [expr {($y - [$die yMin]) / [$die dy]}]] \
        [list right [expr {[$die xMax] - $x}] [expr {($y - [$die yMin]) / [$die dy]}]] \
        [list bottom [expr {$y - [$die yMin]}] [expr {($x - [$die xMin]) / [$die dx]}]] \
        [list top [expr {[$die yMax] - $y}] [expr {($x - [$die xMin]) / [$die dx]}]]]
    lrange [lindex [lsort -real -index 1 $distances] 0] 0 end
}
set misplaced 0
set unplanned 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set planned {}
    foreach entry $pin_plan {
        if {[string match [lindex $entry 0] $name]} {
            set planned $entry
            break
        }
    }
    if {![llength $planned]} {
        fail "pins: $name has no edge in the pin plan"
        incr unplanned
        continue
    }
    lassign $planned pattern edge low high
    lassign [edge_of $bterm] found gap along
    if {$found ne $edge || $gap > 2 * $units || $along < $low - 0.01 || $along > $high + 0.01} {
        if {$misplaced < 10} {
            fail [format "pins: %s is on %s at %.2f, the plan has %s %.2f to %.2f" $name $found $along $edge $low $high]
        }
        incr misplaced
    }
}
if {$misplaced || $unplanned} {
    fail "pins: $misplaced pins off their planned stretch, $unplanned without a plan"
} else {
    pass "pins: every signal pin on its planned edge"
}

# Routing layers against the level's limit
set limits [open signoff/$level.limits.toml]
set text [read $limits]
close $limits
if {![regexp {top_layer\s*=\s*"(M\d+)"} $text -> limit_layer]} {
    fail "layers: no top_layer in signoff/$level.limits.toml"
    set limit_layer M0
}
set setting_top [lindex [split $routing_layers -] end]
if {$setting_top ne $limit_layer || $top_routing_layer ne $limit_layer} {
    fail "layers: the flow routes up to $setting_top ($top_routing_layer), the limit is $limit_layer"
} else {
    pass "layers: signals route up to $limit_layer"
}
set limit_level [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                incr high_pins
            }
        }
    }
}
if {$high_pins} { fail "layers: $high_pins pin shapes above $limit_layer" } else { pass "layers: no pin above $limit_layer" }

# Supply pins on the level's strap layer
foreach net {VDD VSS} {
    set layers {}
    set bterm [$block findBTerm $net]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[dict keys $layers] ne [list $supply_pin_layer]} {
        fail "supplies: $net has pins on [dict keys $layers], the grid puts them on $supply_pin_layer"
    } else {
        pass "supplies: $net has [dict get $layers $supply_pin_layer] pins on $supply_pin_layer"
    }
}

# Stripes of the strap layer left to the top: one routing blockage of the given width between every two
# strap pairs, across the whole block
if {[info exists stripe_layer]} {
    set layer [[ord::get_db_tech] findLayer $stripe_layer]
    set grid [[$block findTrackGrid $layer] getGridY]
    set width [expr {$stripe_tracks * ([lindex $grid 1] - [lindex $grid 0])}]
    set expected [llength [stripe_spans $stripe_layer $stripe_tracks]]
    set found 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        if {[$box getDY] != $width || [$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
            fail [format "stripes: a %s blockage of %.3f x %.3f um is not a stripe across the block" $stripe_layer \
                [um [$box getDX]] [um [$box getDY]]]
            continue
        }
        incr found
    }
    if {$found != $expected || $expected == 0} {
        fail "stripes: $found $stripe_layer stripes, the straps leave room for $expected"
    } else {
        pass "stripes: $found $stripe_layer stripes of $stripe_tracks tracks between the strap pairs"
    }
}

# Scan chains, once stitched: each runs from its scan input to its scan output through scan flops of one clock
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            if {[set found [$inst findITerm $pin]] ne "NULL"} { set next $found; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}
# Follow a net through buffers, inverters and the scan_en gate of a scan output to the scan inputs and
# scan output that it reaches
proc scan_loads {net port} {
    set found {}
    set reached 0
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach current $nets {
            if {[lsearch -exact [lmap b [$current getBTerms] { $b getName }] $port] >= 0} {
                set reached 1
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV)} $master] ||
                          ([string match AND2* $master] && $pin eq "A" && [clock_root [$inst findITerm B]] eq "scan_en")} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next_nets [$out getNet]
                        }
                    }
                }
            }
        }
        set nets $next_nets
    }
    list $found $reached
}

set stitched 0
set chain_lengths {}
set instance_count [llength [$block getInsts]]
foreach entry $scan_chains {
    lassign $entry clock bit
    set scan_in [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        fail "scan: chain $bit has no scan_in or scan_out port"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set roots {}
    set last ""
    set reached 0
    while {$net ne "NULL" && $length <= $instance_count} {
        lassign [scan_loads $net "scan_out\[$bit\]"] loads reached
        if {$reached} break
        if {[llength $loads] != 1} {
            if {[llength $loads] > 1} { fail "scan: chain $bit forks after $length flops" }
            break
        }
        set last [lindex $loads 0]
        incr length
        dict set roots [clock_root [$last findITerm CLK]] 1
        set net [[$last findITerm QN] getNet]
    }
    if {$length == 0} {
        puts "note scan: chain $bit is not stitched"
        continue
    }
    incr stitched
    if {!$reached} {
        fail "scan: chain $bit stops after $length flops before scan_out\[$bit\]"
    }
    if {[dict size $roots] != 1 || [lindex [dict keys $roots] 0] ne $clock} {
        fail "scan: chain $bit mixes clocks or leaves $clock: [dict keys $roots]"
    }
    if {[string match *sync_stage1* [$last getName]]} {
        fail "scan: chain $bit ends on the synchronizer stage [$last getName]"
    }
    dict lappend chain_lengths $clock $length
    puts "scan: chain $bit on $clock, $length flops"
}
if {$stitched} {
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
    }
    set total 0
    dict for {clock lengths} $chain_lengths {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        if {$spread > 1} { fail "scan: chains on $clock differ by $spread flops: $lengths" }
        incr total [tcl::mathop::+ {*}$lengths]
    }
    if {$total != $flops} {
        fail "scan: the chains hold $total of $flops scan flops"
    } else {
        pass "scan: $stitched chains hold all $flops scan flops"
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all checks pass"
