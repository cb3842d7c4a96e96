# Lane tile settings

# Floorplan: the core is 436 rows (117.72 um) high, and its width follows from the cells at the starting utilization
set core_rows 436
set core_margin_sites 20
set core_margin_rows 4
set start_utilization 0.58
set max_die_width 70.0

# Routing: M1 holds the cell pins and rails, so signals route from M2 up to the tile's top layer
set routing_layers M2-M6
set clock_routing_layers M4-M6
set top_routing_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Pin plan, north to south along the pipeline: port pattern, edge, and the stretch of the edge as fractions
# (left to right on top and bottom, bottom to top on left and right). The first entry that matches a port
# takes it.
set pin_plan {
    {beat_total*      right  0.35 0.42}
    {beat_*           top    0.04 0.96}
    {result_*         bottom 0.04 0.96}
    {link_l1_in*      left   0.76 0.84}
    {link_l2_in*      left   0.64 0.72}
    {link_l3_in*      left   0.54 0.62}
    {clk              left   0.49 0.51}
    {rst              left   0.46 0.53}
    {reset_pin_n      left   0.46 0.53}
    {stall            left   0.46 0.53}
    {clock_gate_force left   0.46 0.53}
    {link_l4_in*      left   0.38 0.45}
    {scan_*           left   0.16 0.26}
    {tile_index*      left   0.04 0.10}
    {fill_data*       right  0.85 0.97}
    {link_l1_out*     right  0.76 0.84}
    {link_l2_out*     right  0.64 0.72}
    {link_l3_out*     right  0.54 0.62}
    {link_l4_out*     right  0.43 0.50}
    {carry_in*        right  0.24 0.32}
    {total_write_*    right  0.04 0.20}
}

# Taps as the kit places them
set tap_distance 25
set macro_halo 2.0

# Power grid: rails on M1 and M2, straps on M5 and M6; the M6 straps are the supply pins
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
set supply_pin_layer M6

# Stripes of M6 left to the top's east-west wires: 40 tracks centred between every two strap pairs, closed
# to the tile's router. The abstract opens the inner 38 of them, so that an empty track separates the top's
# wires from the tile's.
set stripe_layer M6
set stripe_tracks 40
set stripe_open_tracks 38

# Placement: the cells start at 58% and timing repair adds some 2%, so 0.70 leaves the placer room to spread
set place_density 0.70

# Threshold flavours
set max_slvt_share 0.32

# Scan: two chains on clk, each a list of clock and port bit, stitched in a serpentine of 10-row bands
set scan_chains {{clk 0} {clk 1}}
set scan_band_um 2.7

# Port buffers
set port_buffer BUFx3_ASAP7_75t_L

# Clock tree
# The tree is estimated on M5, whose resistance per micron is under half of the kit's clock default. Its slew
# aim holds at the slow corner, which leaves the typical corner well under 60 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_slew 55
set clock_max_skew 20

# Scan enable: the functional input delay of 390 ps and about 1 ns to the clock gates and scan flops
set scan_enable_max_delay 1400

# Repair margins
# Flat timing at the top reads hold 4 to 6 ps worse than the tile alone, and the fast corner loses 1 to 3 ps
# from global routing to extraction, so hold is repaired to 8 ps.
set setup_margin 10
set hold_margin 8

# Global routing
# A quarter of every layer is held back for the detailed router, as in the kit's flow.
set layer_adjustment 0.25

# Fill
# Each flavour has its own fillers, because a gap must take the implant of the cells beside it.
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}

# Detailed routing
set route_iterations 64
set route_seed 0

# Cells without logic, left out of the netlist view
set physical_cells {}
foreach flavour {L R SL} {
    foreach cell {TAPCELL DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend physical_cells ${cell}_ASAP7_75t_$flavour
    }
}
