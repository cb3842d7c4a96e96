# Added buffers by cause and net class

# Read the layout: a database, or a DEF with the kit's and the macros' abstracts
if {[info exists ::env(REPAIR_DB)] && $::env(REPAIR_DB) ne ""} {
    set layout $::env(REPAIR_DB)
    if {![file exists $layout]} {
        puts "repair breakdown: ERROR $layout is missing"
        exit 2
    }
    read_db $layout
} elseif {[info exists ::env(REPAIR_DEF)] && $::env(REPAIR_DEF) ne ""} {
    set layout $::env(REPAIR_DEF)
    if {![file exists $layout]} {
        puts "repair breakdown: ERROR $layout is missing"
        exit 2
    }
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(FLOW_MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $layout
} else {
    puts "repair breakdown: ERROR give REPAIR_DB or REPAIR_DEF"
    exit 2
}
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
puts "repair breakdown: read $layout"

# Collect the instance names of the synthesized netlist
set netlist $::env(REPAIR_SYNTH)
if {![file exists $netlist]} {
    puts "repair breakdown: ERROR $netlist is missing"
    exit 2
}
set synthesized [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell name]} {
        if {$cell in {module input output inout wire assign}} continue
        dict set synthesized [string map {\\ {}} $name] 1
    }
}
close $file
puts "repair breakdown: [dict size $synthesized] instances in $netlist"

# Cause of an added buffer or inverter, from the name that its step gives it. The electrical repair names
# a buffer by the kind of split (a driver's load, wire length, fanout). Its log counts slew, capacitance,
# long-wire and block-edge findings for each call, not for each buffer, so a load buffer may answer any
# of them.
set causes {
    {^spare_}                                  spare
    {_clock_delay_}                            tile_clock_delay
    {^clock_tap_.*_delay_}                     region_clock_delay
    {^(clkbuf|clkload|clkinv|cts|delaybuf)}    clock_tree
    {^clock_(tap|trunk)_}                      clock_tree
    {^(input|output)[0-9]}                     port_buffer
    {^hold[0-9]}                               hold_repair
    {^load_slew[0-9]}                          design_load_slew
    {^max_cap[0-9]}                            design_max_cap
    {^(max_length|wire)[0-9]}                  design_max_length
    {^fanout[0-9]}                             design_fanout
    {^(rebuffer|split|clone|remap)[0-9]}       setup_repair
    {^scan_out_buffer_}                        scan_stitch
}
set electrical {design_load_slew design_max_cap design_max_length design_fanout}

proc cause_of {name} {
    foreach {pattern cause} $::causes {
        if {[regexp $pattern $name]} {
            return $cause
        }
    }
    return ""
}

proc is_buffer_master {master} {
    regexp {^(BUF|INV|HB[0-9])} [$master getName]
}

# Find the buffers and inverters that the flow added, and count its other added cells
set added [dict create]
set other_added [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} continue
    set name [$inst getName]
    if {[dict exists $synthesized [string map {\\ {}} $name]]} continue
    if {[is_buffer_master $master]} {
        dict set added $name $inst
    } else {
        dict incr other_added [regsub {[0-9]+.*$} $name {}]
    }
}
puts "repair breakdown: [dict size $added] added buffers and inverters"

# Boxes of the tiles and the SRAMs. Each box is taken 2 um in from its edges, so that a wire that only
# reaches a pin on the edge does not count as running over the block.
set edge [expr {round(2.0 * $units)}]
set tile_boxes {}
set sram_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set corners [list [expr {[$box xMin] + $edge}] [expr {[$box yMin] + $edge}] [expr {[$box xMax] - $edge}] \
        [expr {[$box yMax] - $edge}]]
    if {[string match fakeram* [$master getName]]} {
        lappend sram_boxes $corners
    } else {
        lappend tile_boxes $corners
    }
}
puts "repair breakdown: [llength $tile_boxes] tiles and [llength $sram_boxes] SRAMs"

# Loads and driver of a net, as pin records {kind name pin inst}
proc pin_record {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set kind cell
    if {[$master isBlock]} {
        set kind [expr {[string match fakeram* [$master getName]] ? "sram" : "tile"}]
    }
    list $kind [$inst getName] [[$iterm getMTerm] getName] $inst
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName] {} {}]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [pin_record $iterm]
        }
    }
    return {}
}

proc net_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port [$bterm getName] {} {}]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [pin_record $iterm]
        }
    }
    return $loads
}

proc added_buffer {record} {
    expr {[lindex $record 0] eq "cell" && [dict exists $::added [lindex $record 1]]}
}

# Walk back through added buffers to the driver that synthesis gave the net
proc root_of {net} {
    set seen 0
    while {$seen < 1000} {
        incr seen
        set driver [net_driver $net]
        if {![llength $driver] || ![added_buffer $driver]} {
            return [list $net $driver]
        }
        set input [[lindex $driver 3] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list $net $driver]
        }
        set net [$input getNet]
    }
    error "repair breakdown: buffer loop behind net [$net getName]"
}

# Leaves beyond added buffers, and the nets of that tree, memoized by net
set leaf_memo [dict create]
proc tree_of {net} {
    set key [$net getName]
    if {[dict exists $::leaf_memo $key]} {
        return [dict get $::leaf_memo $key]
    }
    set leaves {}
    set nets [list $net]
    foreach load [net_loads $net] {
        if {[added_buffer $load]} {
            set output [[lindex $load 3] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lassign [tree_of [$output getNet]] more_leaves more_nets
                lappend leaves {*}$more_leaves
                lappend nets {*}$more_nets
                continue
            }
        }
        lappend leaves $load
    }
    set result [list $leaves $nets]
    dict set ::leaf_memo $key $result
    return $result
}

# Class of the net that a buffer drives, from the tree's root and its leaves
set clock_ports {clk ring_clk}
set reset_ports {rst_n ring_rst_n}
proc net_class {root leaves} {
    lassign $root kind name pin
    foreach leaf $leaves {
        lassign $leaf leaf_kind leaf_name leaf_pin
        if {($leaf_kind eq "cell" && $leaf_pin eq "CLK") || ($leaf_kind ne "cell" && $leaf_kind ne "port" && $leaf_pin eq "clk")} {
            return clock_tree
        }
    }
    if {$kind eq "port" && $name in $::clock_ports} { return clock_tree }
    if {$kind eq "cell" && $pin eq "GCLK"} { return clock_tree }
    if {$kind eq "port" && $name eq "scan_en"} { return scan_enable }
    if {$kind eq "port" && $name in $::reset_ports} { return reset }
    if {$kind eq "cell" && [regexp {reset|(^|[._])rst} $name]} { return reset }
    foreach leaf $leaves {
        if {[lindex $leaf 0] eq "tile" && [lindex $leaf 2] in {reset_pin_n rst}} { return reset }
        if {[lindex $leaf 0] eq "tile" && [lindex $leaf 2] eq "scan_en"} { return scan_enable }
    }
    if {$kind eq "port" && [string match operand_* $name]} { return operand_ports }
    if {$kind eq "port" && [string match result_* $name]} { return result_ports }
    if {$kind eq "port" && [string match ring_* $name]} { return ring_ports }
    if {$kind eq "port" && [string match scan_in* $name]} { return scan_ports }
    set ports {}
    foreach leaf $leaves {
        if {[lindex $leaf 0] eq "port"} { lappend ports [lindex $leaf 1] }
    }
    foreach port $ports {
        if {[string match operand_* $port]} { return operand_ports }
        if {[string match result_* $port]} { return result_ports }
        if {[string match ring_* $port]} { return ring_ports }
        if {[string match scan_out* $port]} { return scan_ports }
    }
    foreach leaf $leaves {
        if {[lindex $leaf 0] eq "sram"} { return sram_pins }
    }
    foreach leaf $leaves {
        if {[lindex $leaf 0] eq "tile"} {
            return [expr {$kind eq "tile" ? "tile_links" : "tile_broadcasts"}]
        }
    }
    set scan_inputs [llength [lsearch -all -index 2 $leaves SI]]
    if {$scan_inputs > 0 && $scan_inputs == [llength $leaves]} { return scan_chain }
    if {$kind eq "sram"} { return sram_outputs }
    if {$kind eq "tile"} { return tile_outputs }
    if {[llength $leaves]} { return top_internal }
    return ""
}

# Wire length of a net in um, and where it runs: over a tile, over an SRAM only, or in the bands and
# channels. Routed wires are measured; global routes by their guides, which overstate the length because a
# gcell counts on every layer that a guide names; unrouted nets by their pins' box and the straight lines
# from driver to loads.
proc overlaps {x0 y0 x1 y1 boxes} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            return 1
        }
    }
    return 0
}

proc segment_crosses {x0 y0 x1 y1 boxes} {
    set steps 16
    for {set step 0} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        if {[overlaps $x $y [expr {$x + 1}] [expr {$y + 1}] $boxes]} {
            return 1
        }
    }
    return 0
}

set net_memo [dict create]
set measures [dict create wire 0 guide 0 pins 0]
proc measure_net {net} {
    set key [$net getName]
    if {[dict exists $::net_memo $key]} {
        return [dict get $::net_memo $key]
    }
    set tile 0
    set sram 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict incr ::measures wire
        set length [expr {[$wire getLength] / $::units}]
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        set shape [odb::dbShape]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {!$tile && [overlaps {*}$corners $::tile_boxes]} { set tile 1 }
            if {!$sram && [overlaps {*}$corners $::sram_boxes]} { set sram 1 }
        }
    } elseif {[llength [$net getGuides]]} {
        dict incr ::measures guide
        set length 0.0
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            if {[$layer getRoutingLevel] < 2} continue
            set box [$guide getBox]
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set span [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box dx] : [$box dy]}]
            set length [expr {$length + $span / $::units}]
            if {!$tile && [overlaps {*}$corners $::tile_boxes]} { set tile 1 }
            if {!$sram && [overlaps {*}$corners $::sram_boxes]} { set sram 1 }
        }
    } else {
        dict incr ::measures pins
        set points {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend points [list $x $y [$iterm isOutputSignal]]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                [expr {[$bterm getIoType] eq "INPUT"}]]
        }
        set length 0.0
        if {[llength $points] > 1} {
            set xs [lmap point $points { lindex $point 0 }]
            set ys [lmap point $points { lindex $point 1 }]
            set length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / $::units}]
            set source [lsearch -inline -index 2 $points 1]
            if {[llength $source]} {
                lassign $source sx sy
                foreach point $points {
                    lassign $point px py
                    if {!$tile && [segment_crosses $sx $sy $px $py $::tile_boxes]} { set tile 1 }
                    if {!$sram && [segment_crosses $sx $sy $px $py $::sram_boxes]} { set sram 1 }
                }
            }
        }
    }
    set result [list $length $tile $sram]
    dict set ::net_memo $key $result
    return $result
}

# Classify every added buffer
set rows [dict create]
set areas [dict create]
set lengths [dict create]
set own_lengths [dict create]
set places [dict create]
set failures {}
set done 0
dict for {name inst} $added {
    incr done
    if {$done % 5000 == 0} {
        puts "repair breakdown: $done of [dict size $added] buffers classified"
    }
    set cause [cause_of $name]
    set output [$inst findITerm Y]
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / $units / $units}]
    if {$cause eq "spare"} {
        set class unconnected
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [net_loads [$output getNet]]]} {
            set class spare_in_use
        }
    } else {
        if {$cause eq ""} {
            lappend failures "$name ([[$inst getMaster] getName]): no cause matches its name"
            continue
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            lappend failures "$name ([[$inst getMaster] getName]): output not connected"
            continue
        }
        set input [$inst findITerm A]
        set start [expr {$input ne "NULL" && [$input getNet] ne "NULL" ? [$input getNet] : [$output getNet]}]
        lassign [root_of $start] root_net root
        lassign [tree_of [$output getNet]] leaves
        set class [net_class $root $leaves]
        if {$class eq ""} {
            lappend failures "$name ([[$inst getMaster] getName]): no class for its net [[$output getNet] getName]"
            continue
        }
    }
    set key [list $class $cause]
    dict incr rows $key
    dict set areas $key [expr {[dict exists $areas $key] ? [dict get $areas $key] + $area : $area}]

    # Measure the electrical repairs: the buffer's own net and the whole net from synthesis that it splits
    if {$cause in $electrical} {
        lassign [measure_net [$output getNet]] own_length
        lassign [tree_of $root_net] root_leaves tree_nets
        set length 0.0
        set over_tile 0
        set over_sram 0
        foreach net $tree_nets {
            lassign [measure_net $net] net_length tile sram
            set length [expr {$length + $net_length}]
            set over_tile [expr {$over_tile || $tile}]
            set over_sram [expr {$over_sram || $sram}]
        }
        set place [expr {$over_tile ? "tile" : ($over_sram ? "sram" : "band")}]
        dict lappend lengths $key $length
        dict lappend own_lengths $key $own_length
        dict incr places [list {*}$key $place]
    }
}

# Report one line for each class and cause
set report_lines {}
proc report {line} {
    puts $line
    lappend ::report_lines $line
}
report [format "%-16s %-28s %7s %9s  %s" class cause buffers "area um2" "electrical: split net mean/max um, own net mean um, over a tile / over an SRAM only / in bands and channels"]
set totals [dict create]
foreach key [lsort [dict keys $rows]] {
    lassign $key class cause
    set count [dict get $rows $key]
    dict incr totals $cause $count
    set text [format "%-16s %-28s %7d %9.1f" $class $cause $count [dict get $areas $key]]
    if {$cause in $electrical} {
        set values [dict get $lengths $key]
        set own [dict get $own_lengths $key]
        set counts {}
        foreach place {tile sram band} {
            lappend counts [expr {[dict exists $places [list {*}$key $place]] ? [dict get $places [list {*}$key $place]] : 0}]
        }
        append text [format "  %.1f/%.1f, %.1f, %d / %d / %d" [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$own] / [llength $own]}] {*}$counts]
    }
    report $text
}
foreach cause [lsort [dict keys $totals]] {
    report [format "total %-27s %7d" $cause [dict get $totals $cause]]
}
report "other added cells by name: [lsort -stride 2 -index 0 $other_added]"
report "net lengths measured: [dict get $measures wire] routed, [dict get $measures guide] by guides, [dict get $measures pins] by pins"
if {[info exists ::env(REPAIR_REPORT)] && $::env(REPAIR_REPORT) ne ""} {
    set out [open $::env(REPAIR_REPORT) w]
    puts $out [join $report_lines \n]
    close $out
}

# Fail on any buffer that no cause or class takes
if {[llength $failures]} {
    foreach failure [lrange $failures 0 19] {
        puts "repair breakdown: FAIL $failure"
    }
    puts "repair breakdown: FAIL [llength $failures] buffers not classified"
    exit 1
}
puts "repair breakdown: PASS every one of [dict size $added] added buffers and inverters classified"
