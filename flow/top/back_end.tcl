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

# Port buffers
set port_buffer BUFx3_ASAP7_75t_L

# Clock tree with LVT buffers as in the tile, estimated on M5, slew aimed at the slow corner so that the
# typical corner stays under 60 ps
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_slew 55
set clock_max_skew 20

# The tile clock pins must arrive within 20 ps of each other. The builder has left one of them 34 ps ahead of
# the others, so a pin more than the window early gets an LVT buffer in front.
set tile_pin_window 10.0
set tile_delay_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
                      BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Each SRAM clock pin hangs on its own buffer beside the pin, fed from the ungated clk tree about 40 ps ahead
# of the registers, because the SRAM inputs need 50 ps of hold and wd_in comes straight from tile registers.
# The sequencer's paths into the SRAM pay for the lead in setup. The SRAM clock pin takes 25 fF, on which a
# BUFx4 left 54 ps of slew at the typical corner.
set sram_tap_buffer BUFx8_ASAP7_75t_L
set sram_tap_lead 40.0
set sram_tap_reach 80.0

# Repair after the tree, with the tile's margins
set setup_margin 10
set hold_margin 5

# Repair on extracted wires, with what sign-off asks and a little in hand
set setup_margin_routed 5
set hold_margin_routed 2

# Capacity that global routing holds back for the detailed router on each layer. With a quarter on every layer
# the south band under tile 7 overflowed on about 40 gcell edges, all of them horizontal and all with free
# tracks. Every east-west wire of that band has to stay in its 10.8 um, since the tiles block M1 to M6, and
# of the values tried only these left no edge over capacity after repair.
set layer_adjustments {M2 0.05 M3 0.05 M4 0.05 M5 0.05 M6 0.05 M7 0.05}

# Taps, decaps and fillers have no logic and stay out of the netlist
set physical_cells {}
foreach flavour {L R SL} {
    foreach cell {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend physical_cells ${cell}_ASAP7_75t_$flavour
    }
}
