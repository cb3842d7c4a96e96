# Top settings

# Floorplan: two rows of four tiles, each with its bank just east of it. The core is sized from the cells,
# SRAMs and tile footprints at the starting utilization, 4:3 wide, and the bands take what the columns leave.
set start_utilization 0.54
set aspect_ratio [expr {4.0 / 3.0}]
set core_margin 2.16

# Core fixed at RTL freeze: the size that the starting utilization gave for the frozen netlist
set frozen_core {363.420 272.700}
set tile_columns 4
set tile_rows 2
set tile_master rsu_tile
set sram_master fakeram_256x128

# Gap between a tile and its bank, for the bank wrapper beside the SRAM pins. At 4.32 um the wrapper
# went under the SRAM and its 256 data wires and the tile's east pins overflowed global routing there.
set bank_gap 10.8

# Plain routing channels between the rows and between the columns
set max_channel 12.0

# Tile pins stay on their tracks and the rows when tiles sit on multiples of these steps
set macro_step_x 0.432
set macro_step_y 2.16

# Rows of tiles and the south band come in steps of 10.8 um, a multiple of the rows' 2.16 and of the M6
# strap pitch, so that the top's M6 straps fall on the tiles' strap pairs in both rows and the stripes
# between them run on across the whole row
set row_step 10.8

# Orientation by master: every tile as drawn, every bank mirrored so that rd_out faces the tile's input
# stage (north) and wd_in its result stage (south)
set macro_orientation {rsu_tile R0 fakeram_256x128 MX}
set macro_halo 0.54

# Layers closed to the top's wires over each macro: tiles are crossed on M7 and in the stripes of their
# abstract's M6, SRAMs on M5 to M7
set macro_blocked_layers {
    rsu_tile        {M1 M2 M3 M4 M5}
    fakeram_256x128 {M1 M2 M3 M4}
}

# Routing
set routing_layers M2-M7
set clock_routing_layers M4-M7
set top_routing_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Pins. Lane ports sit on their edge over the column whose tiles hold the lane (tile t holds lanes 2t,
# 2t+1, 16+2t and 17+2t of a warp, column c holds tiles 2c and 2c+1). Each entry gives the port, its edge
# and its bits per lane.
set lanes_per_tile 2
set beat_lanes 16
set lane_pins {
    {operand_data    top    32}
    {operand_active  top    1}
    {operand_segment top    1}
    {result_data     bottom 32}
    {result_mask     bottom 1}
}

# Ports of the whole warp sit over the channel in the middle of their edge
set middle_pins {
    {operand_desc*  top}
    {operand_valid  top}
    {operand_ready  top}
    {result_valid   bottom}
    {result_ready   bottom}
}

# West edge, as fractions of its height from the bottom; the first entry that matches a port takes it
set west_pins {
    {ring_in_*    0.80 0.88}
    {ring_out_*   0.72 0.80}
    {ring_clk     0.70 0.72}
    {ring_rst_n   0.68 0.70}
    {clk          0.49 0.51}
    {rst_n        0.46 0.48}
    {scan_en      0.40 0.42}
    {scan_in*     0.30 0.40}
    {scan_out*    0.20 0.30}
}

# Scan ports of the tile chains (bits 2t and 2t+1 of tile t) sit where their row's wires reach the west
# band, because their output budget leaves no room for a detour: the north row's just above the middle
# channel, the south row's just above the south band
set tile_scan_pins {
    north {0.52 0.62}
    south {0.02 0.12}
}
set tile_scan_chains 2

# Bands of the top's own logic, by instance name; the first pattern that matches a cell takes it.
# Unnamed logic joins the band of the registers that its cone reaches, if they all lie in one.
set band_members {
    {u_result.u_ready_north.* north}
    {u_result.u_ready_east.*  east}
    {u_staging.*              north}
    {north_reset_q*           north}
    {u_result.*               south}
    {south_reset_q*           south}
    {u_sequencer.*            east}
    {east_reset_q*            east}
    {u_ring_node.*            west}
    {u_core_reset_sync.*      west}
    {u_ring_reset_sync.*      west}
    {west_reset_q*            west}
    {u_bank0.*                bank0}
    {u_bank1.*                bank1}
    {u_bank2.*                bank2}
    {u_bank3.*                bank3}
    {u_bank4.*                bank4}
    {u_bank5.*                bank5}
    {u_bank6.*                bank6}
    {u_bank7.*                bank7}
}

# Taps as the kit places them
set tap_distance 25

# Power grid: rails on M1 and M2 and straps on M5 and M6 as in the tile, M7 landing on the tile pins and
# the grid over the SRAMs, and M8 and M9 fed at the bumps
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
# The tile's VSS strap lies 1.593 um above its edge (its core margin of 1.08 and its strap offset of 0.513),
# and the tiles stand on multiples of 5.4 um above the core's edge
set m6_offset 1.593
set m7_width 0.544
set m7_spacing 2.16
set m7_pitch 10.8
set m7_offset 1.0
set m8_width 1.6
set m8_spacing 3.4
set m8_pitch 10.0
set m8_offset 1.0
set m9_width 1.6
set supply_pin_layer M9

# Via cuts: V6 and V8 at pdngen's default pitch break the kit's spacing rules
set m6_m7_cut_pitch 0.08
set m8_m9_cut_pitch 0.114

# Bumps: 16 um pads on a 50 um grid for each rail, VSS 25 um off VDD in both directions. Each pad feeds
# the two M9 straps under it, 4 um either side of its centre, at two points each.
set bump_size 16.0
set bump_pitch 50.0
set bump_stagger 25.0
set bump_strap_offsets {-4.0 4.0}
set bump_feed_offsets {-4.0 4.0}

# Placement
set place_density 0.70

# Scan: chains 16 to 18 on clk and 19 on ring_clk. Chains 0 to 15 run through the tiles, two a tile, and
# go on through a share of the top's clk flops after the tile, so that all 19 clk chains are equally long.
set scan_chains {{clk 16} {clk 17} {clk 18} {ring_clk 19}}
for {set tile 0} {$tile < 8} {incr tile} {
    for {set chain 0} {$chain < 2} {incr chain} {
        lappend scan_chains [list clk [expr {2 * $tile + $chain}] u_tile$tile "scan_out\[$chain\]"]
    }
}
set scan_band_um 2.7

# Threshold flavours
set max_slvt_share 0.32

# Back end: fill and detailed routing reuse the tile's scripts. Decaps and fillers of each flavour, since a
# gap takes the flavour of its row's implant.
set fill_cells {}
foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
set route_iterations 64
set route_seed 0
