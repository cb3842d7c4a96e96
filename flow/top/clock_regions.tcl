# Clock tree of the top in regions

# The tiles block M1 to M5 and the clock keeps to M2 to M5, so a clock net can only run in the bands and
# channels. Each tree is built where its sinks lie, so that its estimates hold for such routes: first the
# trees behind the clock gates, which stay in one band or corridor, then one tree per region of the ungated
# sinks, then the trunk to the regions' taps, which all stand in the middle channel.
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# Corridors between the tile columns, split at the tile centres, and the middle channel between the rows
set tile_boxes {}
foreach tile [instances_of $tile_master] {
    set box [$tile getBBox]
    lappend tile_boxes [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}
set column_centres {}
set column_edges {}
foreach box [lsort -real -index 0 $tile_boxes] {
    lassign $box x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    if {[lsearch -real $column_centres $centre] < 0} {
        lappend column_centres $centre
        lappend column_edges [list $x0 $x1]
    }
}
set low_row_top [tcl::mathfunc::min {*}[lmap box $tile_boxes { lindex $box 3 }]]
set high_row_bottom [tcl::mathfunc::max {*}[lmap box $tile_boxes { lindex $box 1 }]]
set channel_middle [expr {($low_row_top + $high_row_bottom) / 2}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $units}]
set core_right [expr {[$core xMax] / $units}]

# Each corridor's tap stands at the middle of the free strip between two tile columns
set corridor_taps {}
set left $core_left
foreach edges $column_edges {
    lappend corridor_taps [expr {($left + [lindex $edges 0]) / 2}]
    set left [lindex $edges 1]
}
lappend corridor_taps [expr {($left + $core_right) / 2}]
puts [format "clock regions: corridors at x %s um, middle channel at y %.2f um" \
    [join [lmap x $corridor_taps { format %.1f $x }] ", "] $channel_middle]

# Region of a sink: its corridor, by the tile centres, and its half, by the middle channel
proc clock_region {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {$x / $::units}]
    set y [expr {$y / $::units}]
    set corridor 0
    foreach centre $::column_centres {
        if {$x >= $centre} {
            incr corridor
        }
    }
    set half [expr {$y >= $::channel_middle ? "north" : "south"}]
    return "${corridor}_$half"
}

# Build trees on nets, with LVT buffers alone: given only the buffer list, the builder still took SLVT cells,
# up to BUFx24, for the clusters of the gated trees (r19, runs 10 and 11), so the other flavours are barred
# while it runs
proc build_trees {nets label} {
    set_dont_use $::clock_barred_cells
    clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::clock_root_buffer \
        -max_slew $::clock_max_slew -max_skew $::clock_max_skew -clk_nets $nets
    unset_dont_use $::clock_barred_cells
    set_dont_use $::dont_use
    puts "clock regions: $label built on [llength $nets] nets"
}

# Gated trees and the ring clock's tree first
set gated {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {[$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} continue
    if {[[[$inst findITerm CLK] getNet] getName] ne "clk"} continue
    lappend gated [get_nets [$output getName]]
}
build_trees [concat $gated [get_nets ring_clk]] "gated trees and ring_clk"

# Take the tile clock pins off clk until the trunk stands. Each then hangs on the trunk net in front of its
# region's tap, because the tile's own tree takes about as long as a region's.
set clock_net [$block findNet clk]
set tile_clock_pins {}
foreach tile [instances_of $tile_master] {
    set pin [$tile findITerm clk]
    dict set tile_clock_pins $tile [list $pin [clock_region $pin]]
    $pin disconnect
}

# Move the ungated sinks of clk to a tap of their region
set regions {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend regions [clock_region $iterm] $iterm
}
set region_taps {}
foreach region [lsort [dict keys $regions]] {
    lassign [split $region _] corridor half
    set name clock_tap_$region
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $clock_tap_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set x [lindex $corridor_taps $corridor]
    set y [expr {$channel_middle + ($half eq "north" ? 1.5 : -2.5)}]
    $tap setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $tap setPlacementStatus PLACED
    foreach iterm [dict get $regions $region] {
        $iterm disconnect
        $iterm connect $net
    }
    [$tap findITerm A] connect $clock_net
    [$tap findITerm Y] connect $net
    lappend region_taps [get_nets ${name}_net]
    puts [format "clock regions: %s, %d sinks, tap at (%.1f, %.1f)" $region [llength [dict get $regions $region]] $x $y]
}
detailed_placement
build_trees $region_taps "region trees"

# Then the trunk: a root buffer at the clock port and a tree of buffers along the middle channel, whose
# last level stands at each corridor and drives that corridor's taps. The tree builder's own trunk went back
# and forth along the channel on small buffers and took about 400 ps to the taps.
proc trunk_buffer {name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_root_buffer] clock_trunk_$name]
    set net [odb::dbNet_create $block clock_trunk_${name}_net]
    $net setSigType CLOCK
    $buffer setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    return $net
}

set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set port_x [expr {[$port_box xMax] / $units}]
set port_y [expr {[$port_box yMin] / $units}]
set root_net [trunk_buffer root [expr {$port_x + $root_offset}] $port_y $clock_net]
set west [lrange $corridor_taps 0 [expr {([llength $corridor_taps] + 1) / 2 - 1}]]
set east [lrange $corridor_taps [llength $west] end]
set centre_x [expr {([lindex $corridor_taps 0] + [lindex $corridor_taps end]) / 2}]
set middle_net [trunk_buffer middle [expr {($port_x + $centre_x) / 2}] $channel_middle $root_net]
set centre_net [trunk_buffer centre $centre_x $channel_middle $middle_net]
set corridor_nets {}
foreach side {west east} group [list $west $east] {
    set side_net [trunk_buffer $side [expr {([lindex $group 0] + [lindex $group end]) / 2}] $channel_middle $centre_net]
    foreach x $group {
        set corridor [lsearch -exact $corridor_taps $x]
        dict set corridor_nets $corridor [trunk_buffer corridor_$corridor $x $channel_middle $side_net]
    }
}
foreach region [dict keys $regions] {
    set input [[$block findInst clock_tap_$region] findITerm A]
    $input disconnect
    $input connect [dict get $corridor_nets [lindex [split $region _] 0]]
}
detailed_placement
set root [$block findInst clock_trunk_root]
lassign [$root getLocation] root_x root_y
puts [format "clock regions: trunk of %d buffers, root %.1f um from the clock port" \
    [expr {5 + [dict size $corridor_nets]}] \
    [expr {abs($root_x / $units - $port_x) + abs($root_y / $units - $port_y)}]]

# Clock pins of registers and macros below a net, through buffers and clock gates, the tiles left out
proc region_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set terminal [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV)} $master] && $terminal eq "A"} {
            lappend found {*}[region_sinks [[$inst findITerm Y] getNet]]
        } elseif {[string match ICG* $master] && $terminal eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[region_sinks $output]
            }
        } elseif {$master ne $::tile_master} {
            lappend found "[$inst getName]/$terminal"
        }
    }
    return $found
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin]}]
    }
    expr {$sum / [llength $pins]}
}

# Even out the regions: delay each tap until the mean arrival of its registers meets the latest region's
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set region_means {}
foreach region [lsort [dict keys $regions]] {
    set tap [$block findInst clock_tap_$region]
    set sinks [region_sinks [[$tap findITerm Y] getNet]]
    if {[llength $sinks] == 0} continue
    dict set region_means $region [mean_arrival $sinks]
}
set latest [tcl::mathfunc::max {*}[dict values $region_means]]
foreach region [dict keys $region_means] {
    set tap [$block findInst clock_tap_$region]
    set gap [expr {$latest - [dict get $region_means $region]}]
    set target [expr {[arrival clock_tap_$region/A] + $gap}]
    set added [delay_chain [$tap findITerm A] $target clock_tap_${region}_delay {estimate_parasitics -placement}]
    puts [format "clock regions: %s registers %.1f ps before the latest region, %d delay buffers, now %.1f ps" \
        $region $gap [llength $added] [expr {$target - [arrival clock_tap_$region/A]}]]
}

# Hang each tile clock pin, by the tile's own clock latency, ahead of the registers: on its corridor's trunk
# net, or on an earlier one of the trunk where that comes too late, and then delay it up to that aim. From a
# trunk buffer the way to the pin runs along the channel and up the corridor, as long as the estimate.
set register_mean [mean_arrival [region_sinks $clock_net]]
set tile_latency [tile_clock_latency $::tile_views/rsu_tile.SS.lib $tile_pin_slew]
set aim [expr {$register_mean - $tile_latency}]
puts [format "clock regions: registers at %.1f ps, tile latency %.1f ps, tile clock pins aimed at %.1f ps" \
    $register_mean $tile_latency $aim]
foreach tile [dict keys $tile_clock_pins] {
    lassign [dict get $tile_clock_pins $tile] pin region
    set net [dict get $corridor_nets [lindex [split $region _] 0]]
    while {1} {
        $pin connect $net
        estimate_parasitics -placement
        if {[arrival [$tile getName]/clk] <= $aim + $delay_window} break
        set parent ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set parent [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$parent eq "" || [$parent getName] eq "clk"} {
            error "clock regions: [$tile getName] clock pin arrives after its aim of $aim ps on every trunk net"
        }
        $pin disconnect
        set net $parent
    }
    set added [delay_chain $pin $aim [$tile getName]_clock_delay_chain {estimate_parasitics -placement}]
    puts [format "clock regions: %s clock pin on %s, %d delay buffers, %.1f ps from the aim" [$tile getName] \
        [$net getName] [llength $added] [expr {[arrival [$tile getName]/clk] - $aim}]]
}
foreach buffer [$block getInsts] {
    if {[string match clock_trunk_* [$buffer getName]]} {
        set_dont_touch [get_cells [$buffer getName]]
    }
}
