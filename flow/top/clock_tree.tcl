# Top clock tree and repair

source flow/common.tcl
source flow/top/back_end.tcl
load_corners 6_detail_place
read_sdc $::env(FLOW_SDC)
set_estimate_rc
set_layers
apply_tool_options
source_repair_hooks
set block [ord::get_db_block]

# Buffer the ports, so that every switching port meets a cell of the top's own
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Take the SRAM clock gates off clk and set each beside its SRAM's clock pin. The tree builder would put them on
# the tiles' trunk, about 190 ps ahead of the registers, which costs the spill path into the SRAM that much
# setup.
set srams {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    set gate [sram_gate $sram]
    set pin [$gate findITerm CLK]
    if {[[$pin getNet] getName] ne "clk"} {
        error "clock tree: [$gate getName]/CLK is not on clk"
    }
    $pin disconnect
    set box [[$sram findITerm clk] getBBox]
    $gate setLocation [expr {[$box xMin] - 4 * [$block getDefUnits]}] [$box yMin]
    $gate setPlacementStatus PLACED
    lappend srams $sram
}
detailed_placement
puts "clock tree: [llength $srams] SRAM clock gates taken off clk"

# Build the trees of clk and ring_clk under the clock layers. The tiles' models give their clock latency, so the builder balances
# the top's registers against the tile registers behind each tile clock pin.
keep_clock_layers
source flow/top/clock_regions.tcl
detailed_placement
keep_clock_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Even out the tile clock pins on the placement's estimates
set tiles [instances_of $tile_master]
foreach round {1 2} {
    even_tile_pins $tiles "round $round" {estimate_parasitics -placement}
}
foreach buffer [tile_delay_buffers $tiles] {
    set_dont_touch [get_cells [$buffer getName]]
}

# Figures of the tree
set tile_pins {}
foreach tile $tiles {
    lappend tile_pins [get_pins [$tile getName]/clk]
}
set registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ni [list $tile_master $sram_master]} {
        lappend registers $pin
    }
}
lassign [spread $tile_pins] tile_mean tile_low tile_high
lassign [spread $registers] register_mean register_low register_high
puts [format "clock tree: tile clock pins %.1f to %.1f ps (spread %.1f), %d clk registers %.1f to %.1f ps (mean %.1f)" \
    $tile_low $tile_high [expr {$tile_high - $tile_low}] [llength $registers] $register_low $register_high $register_mean]

# Hang each SRAM clock gate on the tree net whose arrival brings the SRAM's clock pin closest to the tap's lead
# ahead of the registers. Each round corrects the choice by the delay it measured through the gate, and
# every SRAM keeps the best net of all rounds.
set target [expr {$register_mean - $sram_tap_lead}]
set units [$block getDefUnits]
# Leave out the nets that feed a tile clock pin or its delay buffer, since a gate's load there would move the
# pin after it was evened out
set candidates {}
foreach candidate [ungated_nets [$block findNet clk]] {
    set feeds_tile 0
    foreach iterm [[lindex $candidate 0] getITerms] {
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq $tile_master || [string match *_clock_delay* [$load getName]]} {
            set feeds_tile 1
        }
    }
    if {!$feeds_tile} {
        lappend candidates $candidate
    }
}
foreach sram $srams {
    dict set taps $sram [dict create gate [sram_gate $sram] through $sram_gate_delay best "" best_error ""]
}

proc connect_tap {gate net} {
    set input [$gate findITerm CLK]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect $net
}

foreach round {1 2 3} {
    foreach sram $srams {
        set tap [dict get $taps $sram]
        set gate [dict get $tap gate]
        lassign [$gate getLocation] x y
        set choice ""
        foreach reach [list $sram_tap_reach [expr {2 * $sram_tap_reach}] [expr {3 * $sram_tap_reach}]] {
            foreach candidate $candidates {
                lassign $candidate net driver
                lassign [[$driver getInst] getLocation] driver_x driver_y
                set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($units)}]
                if {$distance > $reach} continue
                if {![clear_path [expr {$driver_x / double($units)}] [expr {$driver_y / double($units)}] \
                    [expr {$x / double($units)}] [expr {$y / double($units)}]]} continue
                set error [expr {abs([arrival [[$driver getInst] getName]/Y] + [dict get $tap through] - $target)}]
                if {$choice eq "" || $error < $choice_error} {
                    set choice $net
                    set choice_error $error
                }
            }
            if {$choice ne "" && $choice_error <= $sram_tap_tolerance} break
        }
        if {$choice eq ""} {
            error "clock tree: no clk tree net within $sram_tap_reach um of [$sram getName]"
        }
        connect_tap $gate $choice
    }
    estimate_parasitics -placement
    foreach sram $srams {
        set gate [dict get $taps $sram gate]
        set driven [arrival [$sram getName]/clk]
        set error [expr {abs($driven - $target)}]
        dict set taps $sram through [expr {$driven - [arrival [$gate getName]/CLK]}]
        if {[dict get $taps $sram best] eq "" || $error < [dict get $taps $sram best_error]} {
            dict set taps $sram best [[$gate findITerm CLK] getNet]
            dict set taps $sram best_error $error
        }
        puts [format "clock tree: round %d, %s clock %.1f ps, %.1f ps ahead of the registers, from %s" $round \
            [$sram getName] $driven [expr {$register_mean - $driven}] [[[$gate findITerm CLK] getNet] getName]]
    }
}
foreach sram $srams {
    connect_tap [dict get $taps $sram gate] [dict get $taps $sram best]
}
estimate_parasitics -placement

# Size each gate to bring its pin nearer the lead, since the tree's nets are tens of picoseconds apart
foreach sram $srams {
    set gate [dict get $taps $sram gate]
    set best [[$gate getMaster] getName]
    set best_error [expr {abs([arrival [$sram getName]/clk] - $target)}]
    foreach cell $sram_gate_cells {
        $gate swapMaster [[ord::get_db] findMaster $cell]
        set error [expr {abs([arrival [$sram getName]/clk] - $target)}]
        if {$error < $best_error} {
            set best $cell
            set best_error $error
        }
    }
    $gate swapMaster [[ord::get_db] findMaster $best]
    puts [format "clock tree: %s clock %.1f ps ahead of the registers with a %s" [$sram getName] \
        [expr {$register_mean - [arrival [$sram getName]/clk]}] $best]
}
foreach sram $srams {
    set_dont_touch [get_cells [[dict get $taps $sram gate] getName]]
}

# Hang the operand slots' clock gates on an earlier tap, so that the operand port registers behind them take
# their data sooner after the mean clock arrival. The minimum input delay counts from a register near the
# mean, whose latency the timer takes early while it takes the port register's late, without pessimism
# removal on the path that they share; at the fast corner that alone asks about 26 ps of hold buffers on
# every operand bit.
set port_gates {}
foreach inst [$block getInsts] {
    if {[regexp $port_gate_pattern [$inst getName]]} {
        lappend port_gates $inst
    }
}
if {[llength $port_gates] != $port_gate_count} {
    error "clock tree: [llength $port_gates] operand slot gates, the staging has $port_gate_count"
}
foreach gate $port_gates {
    set input [$gate findITerm CLK]
    set before [arrival [$gate getName]/CLK]
    set aim [expr {$before - $port_gate_lead}]
    lassign [$gate getLocation] x y
    set choice ""
    foreach candidate $candidates {
        lassign $candidate net driver
        if {[string match *_clock_delay* [[$driver getInst] getName]]} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($units)}]
        if {$distance > $sram_tap_reach} continue
        if {![clear_path [expr {$driver_x / double($units)}] [expr {$driver_y / double($units)}] \
            [expr {$x / double($units)}] [expr {$y / double($units)}]]} continue
        set driven [arrival [[$driver getInst] getName]/Y]
        if {$driven > $before - $port_gate_lead / 2} continue
        set error [expr {abs($driven - $aim)}]
        if {$choice eq "" || $error < $choice_error} {
            set choice $net
            set choice_error $error
        }
    }
    if {$choice eq ""} {
        error "clock tree: no earlier clk tree net within $sram_tap_reach um of [$gate getName]"
    }
    $input disconnect
    $input connect $choice
    estimate_parasitics -placement
    puts [format "clock tree: %s clock %.1f ps, %.1f ps earlier, from %s" [$gate getName] \
        [arrival [$gate getName]/CLK] [expr {$before - [arrival [$gate getName]/CLK]}] [$choice getName]]
    set_dont_touch [get_cells [$gate getName]]
}
remove_idle_clock_buffers
detailed_placement
global_connect
keep_clock_layers
hold_clock_tree

# Restitch the clk chains by tree leaf, if the build asks for it
if {[flow_setting FLOW_SCAN_RESTITCH]} {
    source flow/top/scan_restitch.tcl
}

# Read the constraints again, on wire estimates, so that port budgets follow the mean arrival of the tree
estimate_parasitics -placement
read_tree_constraints
free_scan_enable
report_corners "tree, before repair"

# Repair slew and load, then setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold {repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options} 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "tree, after repair"
lassign [spread $tile_pins] tile_mean tile_low tile_high
lassign [spread $registers] register_mean register_low register_high
puts [format "tree: tile clock pins %.1f to %.1f ps (spread %.1f), clk registers %.1f to %.1f ps (mean %.1f)" \
    $tile_low $tile_high [expr {$tile_high - $tile_low}] $register_low $register_high $register_mean]
foreach sram $srams {
    puts [format "tree: %s clock %.1f ps, %.1f ps ahead of the registers" [$sram getName] \
        [arrival [$sram getName]/clk] [expr {$register_mean - [arrival [$sram getName]/clk]}]]
}
report_clock_skew
save_stage 7_clock_tree
