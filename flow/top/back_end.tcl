# Top back-end settings

source flow/corners.tcl

# Read every corner with both macros. The tiles come from the routed tile's views, whose models carry its
# clock latency. The SRAM has one typical view, which stands for every corner under the constraints' derate.
set tile_views $::env(FLOW_TILE_VIEWS)
proc read_corner_libraries {} {
    define_corners slow typical fast
    foreach corner {slow typical fast} variable {SLOW_LIBS TYPICAL_LIBS FAST_LIBS} view {SS TT FF} {
        foreach lib $::env($variable) {
            read_liberty -corner $corner $lib
        }
        read_liberty -corner $corner $::env(SRAM_LIB)
        read_liberty -corner $corner $::tile_views/rsu_tile.$view.lib
    }
    set_dont_use $::dont_use
}

# Rising arrival at a pin (object or name) at the slow corner, in ps
proc arrival {pin} {
    if {![sta::is_object $pin]} {
        set pin [get_pins $pin]
    }
    get_property $pin arrival_max_rise
}

# Rising slew at a pin at the slow corner, in ps
proc pin_slew {pin} {
    get_property [get_pins $pin] slew_max_rise
}

# Mean, least and greatest arrival over a list of pins
proc spread {pins} {
    set values {}
    set sum 0.0
    foreach pin $pins {
        lappend values [arrival $pin]
        set sum [expr {$sum + [lindex $values end]}]
    }
    set values [lsort -real $values]
    list [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end]
}

# Instances of a master, in name order
proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

# Collect the nets of the clk tree ahead of any clock gate, with the buffer that drives each
proc ungated_nets {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend found [list [$output getNet] $output]
                    lappend found {*}[ungated_nets [$output getNet]]
                }
            }
        }
    }
    return $found
}

# The delay buffer in front of a tile clock pin, or NULL
proc tile_delay_buffer {tile} {
    foreach iterm [[[$tile findITerm clk] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match *_clock_delay* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc tile_delay_buffers {tiles} {
    set found {}
    foreach tile $tiles {
        set buffer [tile_delay_buffer $tile]
        if {$buffer ne "NULL"} {
            lappend found $buffer
        }
    }
    return $found
}

# Put a buffer in front of a tile clock pin, just west of it
proc delay_tile_pin {tile name} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set pin [$tile findITerm clk]
    set feed [$pin getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::tile_delay_cells 0]] $name]
    set net [odb::dbNet_create $block ${name}_net]
    set box [$pin getBBox]
    $buffer setLocation [expr {[$box xMin] - 3 * $units}] [$box yMin]
    $buffer setPlacementStatus PLACED
    $pin disconnect
    $pin connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $feed
    return $buffer
}

# Take a tile's delay buffer out again
proc remove_tile_delay {tile buffer} {
    set net [[$tile findITerm clk] getNet]
    set feed [[$buffer findITerm A] getNet]
    [$tile findITerm clk] disconnect
    [$tile findITerm clk] connect $feed
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# Even out the tile clock pins. A pin that comes in more than the window ahead of the latest gets a buffer in
# front of it, or a new size of the buffer it has, whichever size brings it nearest the latest. A new buffer
# that would not bring the pin nearer is taken out again. The script in update times each try, and the
# buffers that changed are returned.
proc even_tile_pins {tiles label update} {
    set arrivals {}
    foreach tile $tiles {
        dict set arrivals $tile [arrival [$tile getName]/clk]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set changed {}
    foreach tile $tiles {
        set gap [expr {$latest - [dict get $arrivals $tile]}]
        if {$gap <= $::tile_pin_window} continue
        set buffer [tile_delay_buffer $tile]
        set added [expr {$buffer eq "NULL"}]
        if {$added} {
            set buffer [delay_tile_pin $tile [$tile getName]_clock_delay_[string map {" " _} $label]]
            set best ""
            set best_error $gap
        } else {
            unset_dont_touch [get_cells [$buffer getName]]
            set best [[$buffer getMaster] getName]
            set best_error $gap
        }
        foreach cell $::tile_delay_cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            uplevel #0 $update
            if {[pin_slew [$tile getName]/clk] > $::clock_pin_slew_limit} continue
            set error [expr {abs([arrival [$tile getName]/clk] - $latest)}]
            if {$error < $best_error} {
                set best $cell
                set best_error $error
            }
        }
        if {$best eq ""} {
            remove_tile_delay $tile $buffer
            uplevel #0 $update
            puts [format "clock tree: %s, %s clock pin %.1f ps before the latest, left as it is" $label \
                [$tile getName] $gap]
            continue
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        uplevel #0 $update

        # Put further buffers in front where the best size leaves the pin early
        set chain [delay_chain [$buffer findITerm A] $latest [$tile getName]_clock_delay_[string map {" " _} $label] \
            $update [$tile getName]/clk]
        set_dont_touch [get_cells [$buffer getName]]
        lappend changed $buffer {*}$chain
        puts [format "clock tree: %s, %s clock pin %.1f ps before the latest, %s %s and %d more, now %.1f ps" $label \
            [$tile getName] $gap [expr {$added ? "delayed by a" : "its buffer now a"}] $best [llength $chain] \
            [expr {$latest - [arrival [$tile getName]/clk]}]]
    }
    return $changed
}

# Clock nets stay on M2 to M5, which every tile blocks, so that no clock wire crosses a tile and none runs
# beside the tile's wires in its M6 stripes. The tree is built under that limit, so its estimates already
# lead each clock wire round the tiles through the bands and channels.
set clock_net_layers M2-M5

# Nets of the clock network: from each clock port through buffers, inverters and clock gates
proc clock_network_nets {} {
    set block [ord::get_db_block]
    set found {}
    set queue {}
    foreach port {clk ring_clk} {
        lappend queue [$block findNet $port]
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output ""
            if {[regexp {^(BUF|INV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                set output [$inst findITerm Y]
            } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [$inst findITerm GCLK]
            }
            if {$output ne "" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
    dict values $found
}

# Hold every clock net to the clock layers
proc keep_clock_layers {} {
    set nets {}
    foreach net [clock_network_nets] {
        lappend nets [get_nets [$net getName]]
    }
    set_net_routing -layers $::clock_net_layers $nets
    puts "clock layers: [llength $nets] clock nets kept on $::clock_net_layers"
}

# Put buffers in front of a pin, one at a time, each of the size that brings the arrival at the pin, or at
# the pin named last, nearest the target, until it comes within the window of it. Each buffer stands at the pin's cell and is kept
# from repair. The script in update times each try.
proc delay_chain {iterm target name update {pin_name ""}} {
    set block [ord::get_db_block]
    set added {}
    if {$pin_name eq ""} {
        set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    while {[llength $added] < $::delay_chain_limit} {
        set before [expr {$target - [arrival $pin_name]}]
        if {$before <= $::delay_window} break
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::tile_delay_cells 0]] \
            ${name}_[expr {[llength $added] + 1}]]
        set net [odb::dbNet_create $block [$buffer getName]_net]
        $net setSigType CLOCK
        set feed [$iterm getNet]
        set box [$iterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $feed
        uplevel #0 $update
        set best ""
        set best_error $before
        foreach cell $::tile_delay_cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            if {[pin_slew $pin_name] > $::clock_pin_slew_limit} continue
            set error [expr {abs($target - [arrival $pin_name])}]
            if {$best eq "" || $error < $best_error} {
                set best $cell
                set best_error $error
            }
        }
        # Take the buffer out again where even its best size leaves the pin no nearer the target
        if {$best eq ""} {
            $iterm disconnect
            [$buffer findITerm A] disconnect
            [$buffer findITerm Y] disconnect
            $iterm connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            uplevel #0 $update
            break
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        uplevel #0 $update
        lappend added $buffer
        set iterm [$buffer findITerm A]
    }
    foreach buffer $added {
        set_dont_touch [get_cells [$buffer getName]]
    }
    return $added
}

# Clock latency inside the tile by its view, the max_clock_tree_path of its clock pin at an input slew
proc tile_clock_latency {lib slew} {
    set file [open $lib]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
        error "tile latency: no max_clock_tree_path in $lib"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
        error "tile latency: no index of $template in $lib"
    }
    set slews [split $index ,]
    set delays [split $values ,]
    for {set i 1} {$i < [llength $slews]} {incr i} {
        set low [lindex $slews [expr {$i - 1}]]
        set high [lindex $slews $i]
        if {$slew <= $high || $i == [llength $slews] - 1} {
            set share [expr {($slew - $low) / double($high - $low)}]
            set first [lindex $delays [expr {$i - 1}]]
            return [expr {$first + $share * ([lindex $delays $i] - $first)}]
        }
    }
}

# Whether a wire between two points, in um, can run as an L round no tile: the clock keeps to layers that
# every tile blocks, so a wire whose two L shapes both cross a tile must detour further than its estimate
proc clear_path {x1 y1 x2 y2} {
    if {![info exists ::tile_boxes_um]} {
        set units [expr {double([[ord::get_db_block] getDefUnits])}]
        set ::tile_boxes_um {}
        foreach tile [instances_of $::tile_master] {
            set box [$tile getBBox]
            lappend ::tile_boxes_um [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
                [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
        }
    }
    foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
        lassign $corner xc yc
        set clear 1
        foreach segment [list [list $x1 $y1 $xc $yc] [list $xc $yc $x2 $y2]] {
            lassign $segment ax ay bx by
            foreach box $::tile_boxes_um {
                lassign $box left bottom right top
                if {max($ax, $bx) > $left && min($ax, $bx) < $right && max($ay, $by) > $bottom && min($ay, $by) < $top} {
                    set clear 0
                }
            }
        }
        if {$clear} {
            return 1
        }
    }
    return 0
}

# Take out clock buffers whose output drives nothing, which the tree builder can leave behind
proc remove_idle_clock_buffers {} {
    set removed 0
    foreach net [clock_network_nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set loads 0
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$net getBTerms]] == 0} {
                [$inst findITerm A] disconnect
                $iterm disconnect
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
            }
        }
    }
    puts "clock tree: $removed clock buffers without a load taken out"
}

# Keep the built tree as it stands: repair neither sizes nor swaps its buffers, whose flavour and sizes the
# tree was balanced with, and the trunk and taps stay where they were legalized
proc hold_clock_tree {} {
    set held 0
    foreach net [clock_network_nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set_dont_touch [get_cells [$inst getName]]
            incr held
            if {[regexp {^clock_(trunk|tap)_} [$inst getName]]} {
                $inst setPlacementStatus FIRM
            }
        }
    }
    puts "clock tree: $held clock buffers held from repair"
}

# Extract the routed wires and give them to the timer at every corner
proc extract_for_timing {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $::build/timing.spef
    write_spef $spef
    foreach corner {slow typical fast} {
        read_spef -corner $corner $spef
    }
}

# Port buffers
set port_buffer BUFx3_ASAP7_75t_L

# Clock tree with LVT buffers as in the tile, estimated on M5, slew aimed at the slow corner so that the
# typical corner stays under 60 ps
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_slew 55
set clock_max_skew 20
set clock_tap_buffer BUFx12f_ASAP7_75t_L
set clock_barred_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL INV*_ASAP7_75t_R INV*_ASAP7_75t_SL}

# The root buffer stands just inside the clock port, so that the port sees one pin and no wire
set root_offset 2.0

# The tile clock pins must arrive within 20 ps of each other. The builder has left one of them 34 ps ahead of
# the others, so a pin more than the window early gets an LVT buffer in front.
set tile_pin_window 10.0

# Input slew at a tile clock pin, at which the tile's view gives its clock latency
set tile_pin_slew 30.0

# Reach from a tile clock pin to the clk net that feeds it, inside the corridor west of the tile
set tile_feed_reach 200.0
set delay_window 5.0

# A delay buffer may leave at most this slew at SS on the pin that it times. A BUFx2 in front of a tile clock
# pin gave 56 to 63 ps, which slowed the tile's own tree and took 16 ps off a path inside a tile in flat
# timing (r19, run 8).
set clock_pin_slew_limit 40.0
set delay_chain_limit 12
set tile_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
                      BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Each SRAM clock pin is driven by its bank's clock gate, which hangs beside the pin on the ungated clk tree
# so that the pin sees the clock about 40 ps ahead of the registers, because the SRAM inputs need 50 ps of
# hold and wd_in comes straight from tile registers. The sequencer's paths into the SRAM pay for the lead in
# setup. The SRAM clock pin takes 25 fF, which an ICGx5 drives in about 52 ps at the slow corner.
set sram_gate_delay 52.0
set sram_tap_lead 40.0
set sram_tap_reach 80.0
set sram_tap_tolerance 8.0
set sram_gate_cells {ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

# The clock gates of the two operand slots, which clock every operand port register, hang about 35 ps ahead
# of their place in the balanced tree at the slow corner (about 22 ps at the fast one). The port registers
# may stand 44.5 ps from the mean arrival.
set port_gate_pattern {^u_staging\.g_slot\\?\[\d+\\?\]\.u_gate\.u_icg$}
set port_gate_count 2
set port_gate_lead 35.0

# Clock gate that drives an SRAM's clock pin
proc sram_gate {sram} {
    set net [[$sram findITerm clk] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
            if {![string match ICG* [[$gate getMaster] getName]]} {
                error "[$sram getName]/clk is driven by [$gate getName], not a clock gate"
            }
            return $gate
        }
    }
    error "[$sram getName]/clk has no driver"
}

# Scan enable: the functional input delay of 445 ps and about 1.45 ns to the tiles, which need about
# 0.6 ns more inside, and to the top's clock gates and scan flops
set scan_enable_max_delay 1900

# Options of the hold repairs, which the layout tool's hooks in the tools folder may set
set hold_repair_options {}

# Take the layout tool's hooks for routed edits and repair from the tools folder
proc source_repair_hooks {} {
    if {![info exists ::env(FLOW_ROUTED_REPAIR)] || $::env(FLOW_ROUTED_REPAIR) eq ""} {
        error "repair: no hook for routed edits and repair is given"
    }
    uplevel #0 [list source $::env(FLOW_ROUTED_REPAIR)]
}

# Repair after the tree, with the tile's margins
set setup_margin 10
set hold_margin 5

# The kit's delay cells, which the bar on weak cells keeps out. FLOW_HOLD_DELAY_CELLS frees them around each
# hold repair and bars them again after it. The routed repair mends setup and hold in one call, so there
# setup may take them too.
set hold_delay_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Value of an on-off setting of the build
proc flow_setting {name} {
    set value $::env($name)
    if {$value ni {0 1}} {
        error "setting $name is '$value', not 0 or 1"
    }
    return $value
}

# Run a hold repair, with the delay cells free if the build asks for them. Where the build repairs port
# hold on extracted wires only, a repair before routing leaves the paths from the input ports alone.
proc repair_hold {script {ports 1}} {
    set free [flow_setting FLOW_HOLD_DELAY_CELLS]
    set later [expr {!$ports && [flow_setting FLOW_PORT_HOLD_AT_ROUTES]}]
    if {$free} {
        unset_dont_use $::hold_delay_cells
        puts "hold repair: delay cells free"
    }
    if {$later} {
        set_false_path -hold -from [all_inputs]
        puts "hold repair: input ports left to the routed repair"
    }
    uplevel 1 $script

    # Taking the false paths off the inputs takes the constraints' own hold exceptions on the reset and scan
    # enable ports too, so the constraints are read again
    if {$later} {
        unset_path_exceptions -hold -from [all_inputs]
        read_tree_constraints
        free_scan_enable
    }
    if {$free} {
        set_dont_use $::hold_delay_cells
    }
}

# Flat timing across the hierarchy counts the tiles' registers in its mean clock arrival, and at FF they come
# earlier against the top's registers than at SS. Its port reference at FF then sits about 11 ps earlier
# than this session's, and ports repaired here to the bare margin missed hold by up to 6.5 ps flat (r19,
# run 10). The routed repair therefore pads the core inputs against a minimum input delay this much lower.
set port_reference_shift 12.0

# The constraints hold the tiles' scan outputs at 0, since each tile gates them with scan_en. With the scan
# enable free for repair they are freed as well, so that the chains from a tile into the top's registers
# get hold repair: one of them missed hold by 6.1 ps at FF in flat shift timing (r19, run 11).
proc free_tile_scan_outputs {} {
    unset_case_analysis [get_pins u_tile*/scan_out*]
}

proc lower_input_minimum {} {
    set inputs [concat $::operand_inputs $::result_inputs $::core_scan_inputs]
    set_input_delay {*}$::core_outside -min [expr {-$::port_reference_shift}] $inputs
    puts "routed repair: core inputs repaired against a minimum input delay of -$::port_reference_shift ps"
}

# Repair on extracted wires, with what sign-off asks and a little in hand. Setup keeps 15 ps, because flat
# timing, whose mean clock arrival counts the tiles' registers, read a port path 12 ps worse than the top alone
# (run r15).
set setup_margin_routed 15
set hold_margin_routed 2

# Capacity that global routing holds back for the detailed router on each layer. With a quarter on every layer
# the south band under tile 7 overflowed on about 40 gcell edges, all of them horizontal and all with free
# tracks. Every east-west wire of that band has to stay in its 10.8 um, since the tiles block M1 to M6. With
# 5% on every layer, one or two horizontal edges of that band still went over, again with free tracks, so
# the horizontal layers hold nothing back.
set layer_adjustments {M2 0.0 M3 0.05 M4 0.0 M5 0.05 M6 0.0 M7 0.05}

# Taps, decaps and fillers have no logic and stay out of the netlist
set physical_cells {}
foreach flavour {L R SL} {
    foreach cell {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend physical_cells ${cell}_ASAP7_75t_$flavour
    }
}
