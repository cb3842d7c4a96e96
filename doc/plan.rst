Colugo-RSU implementation plan
==============================

Colugo-RSU is hardened on ASAP7 at 1.125 GHz (889 ps at SS, 0.63 V, 100 C)
as two levels. The lane tile (``rsu_tile``) holds two lanes of the prefix
network and is placed eight times. The top (``colugo_rsu``) holds the
operand staging, the pass sequencer, the eight scratchpad banks with their
wrappers, the result port, the control ring and the clock and reset entry.
What the unit does at its ports is given in the interface specification
(``interface.rst``). This document gives the floorplan, the clocking, the
power grid and the budgets behind them.

Figures here are plan estimates unless a run is named. Every figure that
rests on the SRAM's timing view is an estimate too, because the view of
``fakeram_256x128`` is typical only.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 10 13 10 15 22 14 16

   * - Level
     - Module
     - Instances
     - Cells (plan)
     - Cells (first synthesis)
     - Routing layers
     - Utilization (start)
   * - tile
     - ``rsu_tile``
     - 8
     - 27,000
     - 17,901 (3,067 registers)
     - M1 to M6
     - 58% of the tile core
   * - top
     - ``colugo_rsu``
     - 1
     - 14,000 of its own
     - 24,583 (9,737 registers)
     - M1 to M7
     - 54% of the top core

The cell counts come from ``make synth-tile`` and ``make synth-top`` with
the slow libraries of all three flavours, on the current RTL. The unit then
has about 168,000 cells and eight SRAM macros, against 230,000 cells in the
plan. The tile is 34% under its plan. The top is 76% over, because its
registers (the two warp registers, the fill registers, the first-beat
holds, the result register and the bank write holds) were not all in the
plan's count. It is under its limit of 28,000 cells before layout, and the
SRAM hold buffers and fanout repair are still to come.

Top utilization counts the top's own cells, the SRAMs and the tile
footprints over the core. Tile utilization counts the tile's cells over its
core, with the scan flops at their swapped size. The project's own
floorplan check measures both. M8 and M9 carry power only.

LANES_PER_TILE stays at 2. At 1 a warp would take four beats, L0 would
disappear and throughput would halve, and the tile would be about half the
size of the first synthesis, still further from the plan.

Area and outline
----------------

The first outline came from the plan's cell counts, with an average cell of
0.14 um2 (an estimate for about one fifth scan flops and the rest adders,
comparators and muxes):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item (plan)
     - Count
     - Each (um2)
     - Total (um2)
   * - Tile, 27,000 cells over 58%
     - 8
     - 6,600
     - 52,800
   * - SRAM ``fakeram_256x128``, 16.72 x 84 um
     - 8
     - 1,404
     - 11,240
   * - Top cells, 14,000
     - 1
     - 1,960
     - 1,960
   * - Core at 54%
     -
     -
     - 122,200

That gives a core of 404 x 302 um at 4:3, an outline of 410 x 308 um with
3 um of core margin on each side, and a tile of about 56 x 118 um.

The tile floorplan (``make place-tile``) keeps the tile's core at 436 rows
(117.72 um) and sizes its width from the cells at 58%. It gives a core of
37.368 x 117.720 um and a die of 39.528 x 119.880 um (4,739 um2), with 58.0%
utilization at the floorplan and 58.8% after detailed placement. The outline
is therefore derived again from the measured tile and the synthesized top:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item (first synthesis and tile floorplan)
     - Count
     - Each (um2)
     - Total (um2)
   * - Tile die, 39.528 x 119.880 um
     - 8
     - 4,739
     - 37,910
   * - SRAM ``fakeram_256x128``
     - 8
     - 1,404
     - 11,240
   * - Top cells, 4,007 um2 after synthesis and about 710 um2 for the scan
       swap of 9,737 registers (at the tile's 0.073 um2 per flop)
     - 1
     - 4,720
     - 4,720
   * - Core at 54%
     -
     -
     - 99,750

At 4:3 that is a core of about 365 x 274 um, and with the top floorplan's
core margin of 2.16 um (8 rows) an outline of about 369 x 278 um. The top
floorplan (``flow/top/floorplan.tcl`` with ``flow/colugo_rsu.tcl``) sizes
the core the same way and fixes the outline at RTL freeze, and these figures
are estimates until it runs.

Floorplan
---------

The tiles stand in two rows of four in the same orientation (R0). Column c
holds tile 2c in the north row and tile 2c+1 in the south row, so the links
to t-1 cross the middle channel, the links to t-2 go to the next column in
the same row and the links to t-4 go two columns over. Each tile's bank
stands upright just east of it, mirrored (MX). The bank's pins are all on
its west edge on M4, so after the mirror they face the tile, with ``rd_out``
towards the tile's input stage in the north and ``wd_in`` towards its result
stage in the south.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - North band
     - Operand pins, operand staging (two warp registers), ``operand_ready``
       register, fill controls, a ready copy
   * - South band
     - Result pins, beat-0 hold registers, result register, ready copies,
       spill controls
   * - West band
     - Clock entry, reset synchronizers, ring node, ring and scan ports
   * - East band
     - Pass sequencer (chain contexts, carry unit, tag pipeline), beside
       tiles 6 and 7
   * - Channels
     - Plain routing channels of at most 12 um, between the rows and
       between the columns
   * - Bank gaps
     - The bank wrappers, between each tile and its bank

The sizes follow from the core and the two rows (estimates on the re-derived
core):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Direction
     - Budget (um)
   * - Height of the core
     - 274 = north band + 2 x 119.88 (tiles) + 12 (middle channel) + south
       band, so the two bands share about 22
   * - Width of the core
     - 365 = west band + 4 x (39.53 + 10.8 + 16.72) + 3 x 12 + east band,
       so the west and east bands share about 60

With tiles this narrow, a 4:3 outline leaves most of its spare area at the
sides. The north and south bands are about 11 um each, which holds the
staging's and the result side's registers (about 2,200 flops in each band)
at about a quarter of the band's area, and the west and east bands, about
30 um each, have room to spare for the sequencer, the ring node and
buffers.

The 10.8 um gap between a tile and its bank holds the bank wrapper beside
the SRAM pins, with room for the tile's east-edge pins to climb to M5 and
M6. The floorplan settings record that at 4.32 um the wrapper went under
the SRAM and its 256 data wires and the tile's east pins overflowed global
routing there. The bank
blocks M1 to M4 over its whole area, so wires from the tile's east edge
cross it on M5 and M6. The tile's height gives each of its eight register
groups (input, L0 to L5 and the carry stage) about 15 um of the
north-to-south pipeline.

Inside a tile the pipeline runs from north (operands) to south (results).
Each level's link pins are on the west edge (in) and the east edge (out) at
that level's height (``flow/rsu_tile.tcl`` gives the stretch of each group).
The tile's abstract blocks every layer that it uses but for the M6 stripes
described below, so top-level signals cross a tile on M7, which runs north
to south, or east to west in a stripe, and cross an SRAM on M5 to M7. A link that has to pass a column goes around it through the middle
channel or the nearer band.

Top routing over the tiles (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the top has 17,309 buffers from electrical repair (run r12).
The tiles block M1 to M6 and the top's horizontal layers are M2, M4 and M6,
so every east-west net of the top that passes a row of tiles detours
through the north band (y 2.2 to 13.0 um), the middle channel (132.8 to
144.7 um) or the south band (264.6 to 274.9 um). Repeaters follow the
length of that detour, and planned repeaters in the bands did not lower
their count (r12, experiment E3).

Release 1.1 leaves part of the tile's M6 to the top. The tile's M6 supply
straps come in VSS and VDD pairs 0.672 um high every 5.4 um. Between two
pairs the tile's router is kept off a stripe of 40 M6 tracks (2.56 um at
the 0.064 um pitch), centred between the pairs, by a routing blockage that
the tile's power grid stage draws (``stripe_tracks`` in
``flow/rsu_tile.tcl``). The tile's abstract opens the inner 38 tracks of
each stripe to the top and blocks M6 everywhere else but at its pins. The
tiles stand an odd number of half pitches off the top's M6 tracks, so the
edges of each opening fall on top tracks and 37 top tracks lie inside it,
each 0.048 um clear of its edges. In the first routed tile (run r15) no
tile M6 wire came closer than 0.096 um to a stripe's blockage, so at least
0.176 um separate a top wire in a stripe from a tile wire beside it. The
tile keeps about 1 um of M6 on each side of every pair.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - M6 tracks over a tile's height
     - 1,873 (119.88 um at 0.064 um)
   * - Stripes per tile
     - 21 full periods inside the tile outline, 777 top tracks (37 in the
       38-track opening of each)
   * - Left to the tile
     - about 740 tracks outside the straps (with their wide-metal spacing)
       and the stripes, against the 3,078 um of M6 wire that the tile
       routed in r12 (about 80 tracks across its 39 um width); 1,796 um
       in r15, none of it in a stripe
   * - Top's east-west M6 tracks across a row of tiles
     - 777, against about 250 nets in the middle channel

The stripes continue east of each tile over its bank gap and its SRAM,
which blocks only M1 to M4, and over the channels, so a top net can cross a
whole row on M6. For that the top's own M6 straps must fall on the tiles'
pairs in both rows: the rows and the south band step by 10.8 um (a
multiple of the 2.16 um row pair and of the 5.4 um strap pitch), so the
row pitch becomes 129.6 um (24 x 5.4 um) with a middle channel of 9.72 um,
and the top's M6 straps move up by 1.08 um (offset 1.593 um) onto the
tiles' pairs. ``make stripe-check-top`` asserts that every tile's offset
from the top's M6 straps is a whole number of pitches. It fails on
release 1.0.1's floorplan (every tile 1.08 or 2.16 um off) and on a copy
with one tile moved by 2.16 um (``make stripe-check-top-bad``). The south
band stays 10.8 um, the north band grows from 10.26 to 12.42 um, and the
outline stays as it is. The middle channel keeps about 330 tracks for its 250 wires, and
the stripes take the east-west nets that detoured through it. The top's M7
straps (10.8 um pitch) still land on the tile's M6 pins, and their vias sit
on the straps, outside the stripes. The top's clock tree is not kept out
of the stripes: 936 um of clock wire crosses the tiles on M6 in run r15
(the layout of release 1.1), each at least 0.176 um from a tile wire.
Routing the clock on M4 and M5 alone from the built tree took most of it
off the tiles at global route, but the trunks then went round the tiles,
which spread the tile clock pins over 152.5 ps against 17.0 ps and left
setup at SS 86.2 ps short after repair (run r16's experiment). Keeping the
clock out of the stripes needs a tree built for that layer limit.

Neither level's extraction sees the other's wires. With the empty track at
each stripe edge, a top M6 wire couples to the tile's nearest M6 wire at
about 0.035 fF/um, 1.4 fF across a tile, and to the tile's M5 wires below at
up to about 0.008 fF/um averaged over a vertical wire. The tile is extracted
with every stripe track filled by grounded M6, which counts that capacitance
to ground, and both levels keep a setup margin of 10 ps against the
switching part, which no timer here analyses.

Channel capacity
~~~~~~~~~~~~~~~~

The busiest place is the middle channel at the boundary between columns 1
and 2. It carries the two south-row L3 links that detour around a column
(tiles 1 to 5 and 3 to 7, while the north-row pair takes the north band),
the L1 and L4 links into tile 4 from tile 3, the carry broadcast and the two
totals write ports, about 250 wires. A 12 um channel has about 250 tracks on
M4 and 190 on M6, so the estimate uses a little over half of them. Over a
tile, M7 carries the other row's beat inputs and results (about 160 wires)
on about 600 tracks.

Timing budgets
--------------

Tile ports and link length
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every tile output is driven straight from a register, and every tile input
feeds at most 450 ps of logic before its first register. At SS, with 25 ps
of setup uncertainty, a link's cycle is shared out as follows:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period less setup uncertainty
     - 864
   * - Inside the driving tile: clock to output of an LVT scan flop with its
       load (60 to 85 ps) and one buffer to the pin
     - 150
   * - Inside the receiving tile: 450 ps of logic and the setup of the first
       register (15 to 30 ps)
     - 474
   * - Left outside for the wire and the spread of the tile clock pins
     - 240
   * - A buffered 220 um link on M4 and M5 with the 5% derate (estimate)
     - 130 to 150
   * - Spread of the eight tile clock pins
     - 20
   * - Margin
     - about 70

The tile's port budgets follow: 390 ps of input delay (864 - 474) and 714 ps
of output delay (864 - 150) on every port in ``func``, the ``tile_index``
straps included, and 2.0 ns on every port in ``shift``. The longest link
is L3, two columns over. It runs about 120 um east (two column pitches of
79 um less a tile width) and twice the distance from its pins to the nearer
horizontal channel or band (about 50 um each way), about 220 um in all,
which uses the whole budget and makes it the first link to check at
placement. The links to t-2 cross the bank gap, one bank on M6 and a
channel in about 40 um, and the links to t-1 cross the middle channel.

At the tile placement (``make place-tile``: SS, ideal clocks, 5% derate,
scan flops and clock gates in) the worst setup slack was 42.5 ps with no
failing endpoint. Tile outputs arrived at 100 to 108 ps against their
150 ps, and inputs had 400 to 420 ps of logic before the node's exponent
compare. That run still had one OR gate after the ``result_data`` registers
(the L5 lane and the flush lane); the flush lanes now enter the L5 node's
output register, so every tile output comes straight from a register. Clock tree,
routing, hold repair and the FF corner were not run. The tile's own trial
syntheses, timed without placement, are less kind to the inputs: they left
about 670 ps of logic after a link input when built at the plain
constraint and about 490 ps when built against 150 ps of extra
uncertainty, both over the 450 ps rule. The link into L4 has seven loads at
the port, because it feeds both L4 nodes and the I(t-1) delay line.

Carry broadcast
~~~~~~~~~~~~~~~

The sequencer drives the carry from a register in the east band, and every
tile registers it at its input in the same cycle (the carry stage, I+16 of
the beat), with no logic between the two registers. The carry therefore has
the tile's whole 390 ps input budget for the sequencer's clock to output and
the wire. The longest run, to tile 0, is about 300 um on the re-derived
outline (370 um on the first one), about 200 ps of buffered wire at the
link's rate. The totals write ports and ``stall`` are broadcast the same
way.

The carry loop itself closes inside the sequencer in one cycle for INT32
and bitwise functions. The top's synthesis estimate shows -40 to -63 ps on
the context and carry registers, through the carry unit and the one-cell
bypass multiplexer after it, which layout repair has to recover.

Operand and result ports
~~~~~~~~~~~~~~~~~~~~~~~~

``operand_ready`` is computed from the ``operand_valid`` and
``operand_desc`` pins into a north-band register. After the 355 ps input
delay and 25 ps of uncertainty, about 500 ps are left for the comparison of
the presented entry with every spill and flush still in flight (at most 13,
11 in the pipeline and two in the warp registers) and of the presented chain
with the two warp registers. Each ready copy is loaded straight from the
``result_ready`` pin on the south edge, within 419 ps (889 - 445 - 25) for
the copy in the north band. Result pins are driven straight from the
south-band registers below their column.

The top's synthesis (``make synth-top``, layout estimate before any repair)
still misses on this path: ``operand_ready_q`` has -74 ps, through the entry
comparison against the 13 list entries, 12 cells deep.

The staging also reads the ``result_ready`` pin to tell whether a warp
register frees at the next edge, so ``operand_ready`` now has a path from
the south edge, through the staging's issue logic, to its north-band
register, within the same 419 ps. That is the path that the review's
finding 13 removed. It is not yet timed, because the top has not been
placed, and it is the first candidate for a fix: the staging can take the
north-band ready copy instead of the pin, at the cost of one cycle of
acceptance after a stall ends.

Stall and the root gates
~~~~~~~~~~~~~~~~~~~~~~~~

``stall`` is formed next to each ready copy from that copy and the
``result_valid`` copy beside it, so the path from a ready copy to a tile is
one gate and a wire of at most one column. The root gate's enable must meet
the gate's clock, which arrives earlier than the tile's registers by the
tree below the root gate. Its budget is 600 ps at SS from the clock pin of
the launching top register to the enable pin of the gate.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 14 26 24 36

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Tree
   * - ``clk``
     - 889 ps (func), 5 ns (shift)
     - 25 ps, 8 ps
     - West entry, balanced trunk to the tile pins and top groups
   * - ``ring_clk``
     - 4 ns (func), 5 ns (shift)
     - 120 ps, 10 ps
     - Local tree in the west band

``clk`` enters at the west edge and a balanced trunk carries it to the eight
tile clock pins, which arrive within 20 ps of each other, and to the top's
register groups in the four bands and the bank wrappers. The tile publishes
its clock-pin latency in its timing views, and the top balances its own
registers against that latency. Skew across both levels must be 100 ps or
less, measured flat by the project's own script.

The SRAM clock pins hang on the register tree at an early tap, about 40 ps
ahead of the tile registers that drive ``wd_in``. The SRAM inputs need 50 ps
of hold (55 ps with the derate), and the tile output registers that drive
``wd_in`` at FF fall short of that by about 18 ps with a balanced clock. The
early tap turns that into about 22 ps of slack, at a cost of 40 ps of setup
on the spill path, which runs from a register straight to the pin and has
time to spare. The hold buffers that remain are in the cell estimates.

The tree is built on the placement's wire estimates, and extraction moves
the tile clock pins by up to 25 ps against them. The routed repair stage
therefore evens out the tile pins and the SRAM taps again on the extracted
wires, before its timing repair: an early tile pin gets a delay buffer or a
new size of the one it has, and each SRAM tap buffer takes the size that
brings its pin nearest the 40 ps lead.

In ``shift`` both clocks run at 5 ns, in phase, and the top's constraints
time ``ring_clk`` as a copy of ``clk``. ``scan_en`` has the cycle less its
2.0 ns input delay to every load, the ring's registers and chain 19
included, and the paths between the two clocks' registers keep the
crossings' bound of one core period. Its paths to the scan outputs also
have the 2.0 ns output delay to meet, which leaves them 1 ns. Repair bounds ``scan_en`` more tightly, to 1.9 ns from the
port at the top and 1.4 ns in the tile counted with the functional input
delay, so that it gets a buffer tree.

SRAM clock gates (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 the SRAM clocks run in every cycle, so the eight SRAMs draw
25.24 mW at TT when the unit is idle against 25.36 mW at full load (r11
power report, estimates), most of the unit's 28.5 mW idle. That figure is
the SRAM model's flat energy per clock edge (1.345 pJ on each edge, whatever
``ce_in`` is) and not a measured macro, so the saving below is a model
estimate. The specification's idle limit counts standard cells only and is
carried by the root gates; the power report gives standard-cell idle and
full-load power apart from the SRAMs.

Release 1.1 gates each bank's SRAM clock through its own wrapper
(``rsu_sram_clock_gate`` around ``ICGx5_ASAP7_75t_L``), with ``scan_en`` as
its test enable. The gate is enabled in the cycles in which the bank may
access the SRAM: a read, a held write, or the last beat of a spill whether or
not it stalls. The SRAM's own ``ce_in`` stays the exact access of release
1.0, so a stalled spill beat clocks the SRAM with ``ce_in`` at 0.

The access terms come from far registers: ``read_valid_q`` of the operand
staging in the north band, and the tag pipeline's output stage in the
sequencer in the east band, whose path into the write data of SRAM 0 set
the top's setup slack in release 1.0 (+8.6 ps, r12). The enable is
therefore a register in each bank wrapper, beside its gate, loaded from the
next state of every access term: the staging's next ``read_valid_q``, the
tag stage before the output stage, the output stage's own spill last beat
with no stall term (which covers a beat that stalls and a beat that goes
ahead and is then held), and the bank's next ``held_valid_q``. The bank's
``held_valid_q`` itself is also ORed into the gate's enable, as it is a
register beside the gate. The register also loads the bank's reset, so the
SRAM clock runs through a core reset and in the cycle after it, as every
other gate is forced on by its domain's reset. The far terms keep a full
cycle but for the next ``read_valid_q``, which comes from the operand pins
through the accept term (534 ps after the input delay, less its logic and
wire), and the stall and ready path never reaches the gate. A spill costs
at most one extra SRAM edge.

The gate takes the place of the tap buffer of release 1.0. It is taken off
``clk`` before the tree is built and set beside its SRAM's clock pin. After
the tree it is hung on the ungated tree net that brings the SRAM pin
closest to the 40 ps lead, over three rounds that correct the choice by the
delay measured through the gate (about 52 ps at SS for an ``ICGx5``), and
it is then sized among the ``ICGx3`` to ``ICGx8DC`` cells to come nearer
the lead, because the tree's nets lie tens of picoseconds apart. Nets that
feed a tile clock pin or its delay buffer are left out, since a gate's load
there would move the tile pin after it was evened out. The routed repair
stage sizes each gate again on the extracted wires. Put on the release 1.0
tap without that correction, a small gate would add about 49 ps at SS and
26 ps at FF between the tap and the pin and would turn the 22 ps of hold
slack at the SRAM inputs at FF into about -4 ps. The lead is reported at
SS and FF, and hold into the SRAM inputs at FF on extracted wires.

A check beside the locked testbench asserts at every rising edge of ``clk``
that the SRAM is never accessed (``ce_in`` at 1) in a cycle whose gated
clock edge is off, and is shown failing once with an enable that leaves out
the held write. Its directed cases cover each way ``ce_in`` rises: the
first cycle of a held write, a read and a spill's last beat on one bank in
one cycle, a spill's last beat that stalls for 1 and for 10 cycles and then
goes ahead, and a reset with a held write pending. A second assertion
checks that no gated edge occurs after two idle cycles in the sustained
workload's idle window, which catches an enable that is on too often.
Both run in ``tests/unit/spad`` (``make -C tests/unit/spad all``, in CI),
where each is also seen failing on a forced bad enable (the held terms left
out, the output stage's term left out, ``ce_in`` at 1 in reset, an enable
stuck at 1). Sign-off runs the workload with a variant of the idle check
as an extra bench, so that its mutants count it: a test enable stuck at 1 on
a gate survives the locked bench, which cannot see an extra clock edge. The
variant binds only to the top's ports and the SRAM models, because the
mutant check builds on the flattened RTL, and it caught that mutant (27 of
30 mutants caught with it, 26 without).

The modes are ``func`` and ``shift``. In ``shift`` ``scan_en`` is 1 and both
clocks run at 200 MHz. Each stage has a clock gate (``ICGx2_ASAP7_75t_L``
behind ``rsu_clock_gate``), each tile a root gate, and every gate is forced
on by its domain's reset.

Power grid
----------

The settings are in ``flow/rsu_tile.tcl`` and ``flow/colugo_rsu.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 14 44

   * - Level
     - Layer
     - Width (um)
     - Pitch (um)
     - Role
   * - both
     - M1, M2
     - 0.018
     - 0.54
     - Rails along the cell rows
   * - both
     - M5
     - 0.12
     - 5.4
     - Straps
   * - both
     - M6
     - 0.288
     - 5.4
     - Straps. In the tile they are the supply pins.
   * - top
     - M7
     - 0.544
     - 10.8
     - Straps that land on the tiles' M6 pins and on an M5 grid over each
       SRAM, which meets the SRAM's M4 pins
   * - top
     - M8, M9
     - 1.6
     - 10.0 (M8)
     - Straps fed from the bumps. M9 is the unit's supply pin layer.

The bumps are 16 um pads on a 50 um grid for each rail, with VSS 25 um off
VDD in both directions, which puts 48 VDD and 35 VSS pads over the
re-derived outline. Each pad feeds the two M9 straps under it, 4 um either
side of its centre, at two points each.

Static IR drop must stay at or below 3% per rail. Because the drops of the
two levels add, the limit is split as 1.0% for the tile and 2.0% for the
top. The analysis uses 5 mW per SRAM at full rate and the testbench's
full-load activity for the cells.

Threshold voltages
------------------

LVT is the base flavour for logic, registers and the clock tree. RVT is used
for leakage recovery on paths with slack, which serves the idle power limit
(15% of full load with the clock running and no valid warp). SLVT is
limited to 32% of all cells. At the tile placement (``make place-tile``)
the tile had 36.4% LVT, 52.9% RVT and 10.7% SLVT cells, and the top had 2.4%
SLVT after its first synthesis (``make synth-top``).

Engineering change of release 1.2
---------------------------------

Release 1.2 changes release 1.1 as a released layout is changed. This
section describes it as built at its commit (f3518fa); release 2.0 keeps
its tile stage and folds its RTL change into ``rtl/`` (see Release 2.0).
There the RTL in ``rtl/`` and the layout scripts stay as they were, so that
``make handoff`` still rebuilds release 1.1's databases in ``build/rsu_tile`` and
``build/colugo_rsu`` (tile final DEF MD5 ``05cdbc09ae657de29f6fb13f03170009``,
top ``3be817047839a85790a884be15125a5b``). The change is a patch in
``eco/``, which ``make eco-rtl`` applies to a copy in ``build/eco/src``, and
one ECO stage per level, which patches the release's routed database into
``build/eco``. ``make eco`` builds both levels and their hand-off views.

The SRAM clock gates take the force
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``MODE.clock_gate_force`` reaches every stage clock gate of release 1.1
(the gates of registers that load only on an event ignore it by design) but
the eight SRAM clock gates, whose registered enable has no force term, so
setting the bit from the ring cannot cure an enable that misses an access
term (review row 26). In release 1.2 the synchronized force bit enters
each bank's next enable:

.. code-block:: text

   next enable = rst | clock_gate_force | next read_valid | spill last beat entering the output stage
                 | spill last beat in the output stage | write meets read

With the bit set, every SRAM sees a clock edge in every cycle, stalled
cycles included, from the fourth ``clk`` edge after the ring write's edge W
(one edge later than the other gates, because the enable is a register).
``ce_in`` keeps the access terms alone, so the force adds edges but no
access, and the SRAM's contents, the results at the ports and the reference
model do not change.

The force bit is ``u_ring_node.u_clock_gate_force_sync.sync_stage2`` in the
west band. Its net already reaches every tile's ``clock_gate_force`` pin
through a tree of buffers, and each tile stands beside its bank, so each
bank's enable takes the bit from the buffered copy nearest to it, 15 to
88 um away, through one OR2 in front of the enable register. The path is a
full ``clk`` cycle from a register. The OR2 also sits on the access terms'
path into the enable register, among them the one from the operand pins
through the accept term, so each OR2 is placed beside its register.

Tests beside the locked testbench check the change (``make -C
tests/unit/spad eco``): with the bit set every SRAM clock rises in every
cycle and ``ce_in`` rises only for an access, while the bit is set and
cleared by ring writes in the idle window, in the chained workload and in
stalled traffic, with every result compared with the reference model's.
They fail on release 1.1's RTL and on a build whose ``ce_in`` takes the
force.

The ECO stages
~~~~~~~~~~~~~~

The top's stage starts from release 1.1's routed top
(``build/flow/colugo_rsu/12_final.odb``, written with ``build/colugo_rsu/final.def``),
and stops unless that DEF has the release's MD5 sum, as the tile's stage
does. ``scripts/eco_patch.py`` compares
the release's synthesis with a synthesis of the patched RTL. Each net gets a
key from its cell functions down to registers, macros, ports and constants,
with buffers looked through, and an endpoint whose key differs has changed.
About 2,460 of the 25,108 endpoints differ, because synthesis rebuilt their
logic in another form, so the stage patches only the registers that the
change names (``ECO_TOP_REGISTERS``), and sign-off's equivalence check of the
final netlist against the new synthesis proves that nothing else changed.
Where a register's new function is its old one combined with one signal that
the layout already carries, found by simulating both syntheses on 4,096
random leaf values, the patch adds that one gate in front of the register
and keeps the old cone, with its repair, where it is. Otherwise it copies the
new cone from the synthesis and sweeps the gates that lose their last load.
A copy of the eight enables' new cones (17 gates, among them a copy of the
staging's next ``read_valid`` logic from the operand pins) missed setup by
121 ps after repair, so the one-gate form is the one used.

The stage then adds the top's spare clusters, locks every start cell and
spare, places and routes the new cells, where fillers give way, repairs on
extracted wires with the start cells still locked, lays the fillers again,
and checks that no start cell moved and counts those that repair resized. The release's final stage and view scripts then run on the
patched database in the ECO's own folders. The tile's stage adds spares
only, because the tile's RTL does not change. Each level's sign-off
configuration for release 1.2 (``signoff/eco/``) sets ``[frozen]`` against
the release's final DEF.

Spare cells
-----------

Release 1.2 adds spare cells to both levels, so that a later logic fix can
be made in the metal layers alone. They are patched into release 1.1's
routed databases by each level's ECO stage, which calls
``flow/eco/spares.tcl``: no existing cell moves, fill cells give way where
a spare needs their sites, and only the new tie nets are routed.

The spares stand in clusters of the same mix at both levels, all LVT, the
base flavour, because a fix usually lands on a path that needs speed:

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Cell
     - Per cluster
     - Use
   * - ``INVx1_ASAP7_75t_L``
     - 2
     - Inversion, and the select of the mux
   * - ``BUFx2_ASAP7_75t_L``
     - 1
     - Drive for a long fix, or a delay
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - Gating
   * - ``NOR2x1_ASAP7_75t_L``
     - 1
     - Gating
   * - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``
     - 1 each
     - A term added to an enable or a select
   * - ``XOR2x1_ASAP7_75t_L``, ``XNOR2x1_ASAP7_75t_L``
     - 1 each
     - Parity, compare, a bit inverted on a condition
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - Two-input mux, with an inverter on its select
   * - ``DFFHQNx1_ASAP7_75t_L``
     - 1
     - Register
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - Holds every input of the cluster low

The kit has no two-input mux, so the AO22 with one of the cluster's
inverters serves as one. The flop is the plain ``DFFHQNx1`` and not a scan
flop, because the scan stitch and the top's chain scripts take every
``SDFH`` for a chain flop. A spare flop that a fix uses is therefore not
scanned unless that fix also stitches it.

One tie cell per cluster holds all 25 inputs of the cluster low, the
flop's clock and data included, so a spare flop never switches and is no
sink of the clock tree. Outputs are left open. A fix takes a spare by
cutting the tie net at the pins that it needs, which is a metal edit, and
routes the tie net again to the pins that stay on it, since the router may
have chained them. The
tie net is short, because the cluster lies within a few microns, and the
tie cell has no load limit in Liberty. Every spare, tie cell and tie net is
dont_touch, so that repair leaves them alone. Names start with ``spare_``,
followed by the cluster's number and the cell's kind (``spare_3_nand2_1``,
tie cell ``spare_3_tielo_0``, tie net ``spare_3_low``). Sign-off's frozen
check of the tile excepts that prefix, and the spare list in each hand-off
(``spares.csv``, name, cell and placement in um) is read from the final DEF
by it.

Each level gives the script its regions and a pitch. Each region is cut
into equal cells of about the pitch, with a cluster at the centre of each.
Every existing cell is locked, and each spare takes the free sites nearest
its grid point, the widest first, where fill cells are removed. Within 6 um
of the grid point it takes a spot clear of the M1 and M2 wires, so that the
router reaches the new pins without moving a wire that is already there.
The gaps left beside the spares are filled again before the tie nets are
routed.

A fix that uses a spare usually runs a wire from the logic beside a
register to the cluster and back, twice the distance between them. At SS an
x1 LVT cell adds about 5 ps per fF of load and a wire about 0.17 fF/um, so
each micron between register and cluster costs about 1.8 ps. In the tile, a
reach of 25 um costs about 45 ps of wire, which 5,959 of the 6,291 setup
endpoints (95%) have at SS in release 1.2's layout (``make eco-tile``). The
spare's own delay comes on top, about 25 ps for an ``AO22x1`` at SS at a
light load, so a fix at the full reach through one spare needs about 70 ps.
A fix on a path with less slack can use the cluster's buffer or a second
spare. At the
top, the free rows lie in the bands, the bank gaps and the channels, and a
reach of about 50 um to a grid point keeps the clusters near 1% of the
cells.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 12 16 15 15

   * - Level
     - Regions
     - Pitch (um)
     - Clusters
     - Cells
     - Reach (limit)
     - Reach (found)
   * - tile
     - The core, 1.080 to 37.908 by 1.080 to 118.800 um
     - 18.4 x 14.7
     - 2 x 8
     - 208 (192 spares, 16 ties), 1.02% of 20,451
     - 25 um
     - 20.06 um
   * - top
     - The six strips and two bands below
     - 30 x 50 and 60 x 20
     - 42
     - 546 (504 spares, 42 ties), 1.09% of 49,966
     - 56 um
     - 49.6 um to a grid point (estimate)

The reach is the Manhattan distance from the centre of a register to the
farthest cell of the nearest cluster. In the tile every place of the core
lies within 16.56 um of a grid point and the cells of a cluster within
5.93 um of it, and the tile's reach was measured on release 1.2's layout
(``make eco-tile``). The top's reach is an estimate from release 1.1's
register placement and the grid points alone, and the limit of 56 um adds
the 6 um within which a cluster's cells are placed.

The top's regions follow its floorplan, with the bank gaps and the east
band that the change names, and the west, north and south bands, without
which the registers of the west band and of the bands between two columns
lie over 60 um from a cluster:

.. list-table::
   :header-rows: 1
   :widths: 40 30 20 10

   * - Region
     - x (um)
     - y (um)
     - Points
   * - West band
     - 2.160 to 33.696
     - 12.960 to 262.440
     - 1 x 5
   * - Bank gap of column c (c from 0 to 3)
     - 72.684 + 78.192c to 83.484 + 78.192c
     - 12.960 to 262.440
     - 1 x 5 each
   * - East band, beside banks 6 and 7
     - 334.780 to 365.580
     - 12.960 to 262.440
     - 1 x 5
   * - South band
     - 2.160 to 365.580
     - 2.160 to 12.960
     - 6 x 1
   * - North band
     - 2.160 to 365.580
     - 262.440 to 274.860
     - 6 x 1

The strips take the pitch of 30 x 50 um and the bands that of 60 x 20 um,
in two calls of the script, which numbers the clusters of the second call
on from the first.

``make eco-tile-check`` holds the tile's change to what it must keep. It
compares the outline, the rows, the pins and the M6 stripe blockages of
the patched DEF with release 1.1's, and both abstracts, byte for byte. It
fails if an existing cell moved, changed or went (fill aside), if an
existing net gained or lost a pin or changed its wires, or if a spare is
not dont_touch in the database, drives a net, has an input off its
cluster's tie net, or lies beyond the reach. It fails as it must on a
patched DEF with one register moved by a site, on one with a spare's output
wired to a tie net, and on flags with one spare that is not dont_touch
(``make eco-tile-check-bad``).

Release 2.0
-----------

Release 2.0 lays the top out again from its RTL, with release 1.2's change
in ``rtl/``. The tile is release 1.2's routed tile with its spares, views
and abstract, built as before by the tile's flow and its spare stage
(``make backend-tile eco-tile``). The top keeps its outline, the tile and
bank places, the rows and the grids (``make stripe-check-top``). This
section gives what changes at the top. Figures come from the layouts of
run r19, whose record lists each run.

The force register
~~~~~~~~~~~~~~~~~~

Each bank registers ``MODE.clock_gate_force`` in a flop of its own,
``clock_force_q``, and ORs it with the enable register and
``held_valid_q`` in front of the SRAM clock gate. The enable register takes
the access terms alone, as in release 1.1, so the operand-pin path through
the accept term into it has no gate for the force (review row 39). The
force reaches the SRAM clock at the fourth ``clk`` edge after the ring
write's edge W, as in release 1.2, and ``ce_in`` is unchanged.

Clock distribution under the layer limit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every clock net of the top is held to M2 to M5 (``set_net_routing
-layers`` on every net from ``clk`` and ``ring_clk`` through buffers,
inverters and clock gates, in each back-end stage from the tree to the
routed repair). The tiles block M1 to M5, so no clock wire can cross a
tile, and none runs in a tile's M6 stripes. Release 1.1 had 936 um of clock
M6 over the tiles.

A tree built on ordinary estimates and then routed under that limit
fails, because its wires detour round the tiles: with release 1.1's tree
the limit gave 656 ps of setup skew and -358.7 ps of setup at SS at global
route (r19, run 2). So the tree is built in pieces whose wires have a
route through the bands and channels no longer than the estimate:

1. Each clock gate's own tree, and the ring clock's tree, first. Each
   gate's registers lie in one band or one corridor.
2. The ungated sinks of ``clk`` (clock gates, ungated registers) in
   regions: five corridors, split at the tile centres (the west band, the
   three strips between the tile columns with their bank gaps and SRAMs,
   and the strip east of the last column with the east band), each in a
   north and a south half at the middle of the channel between the rows. A
   half with no sink gets no tap, so the layout has nine regions (the west
   band's south half holds only a tile clock pin). Each region gets a tap
   buffer in the middle channel at its corridor's centre (x 17.9, 92.3,
   170.5, 248.7 and 336.4 um, y 137.7 um) and its own tree below it. A
   region is a corridor with the piece of band above or below it, so a
   wire inside it runs up the corridor and along the band.
3. The trunk, built by the flow: a root buffer at the ``clk`` port, a
   buffer halfway along the middle channel, one at its centre, one for the
   west and one for the east corridors, and one at each corridor's centre,
   ten ``BUFx16f`` in the middle channel, fixed in place once legalized.
   The tree builder's own trunk for the taps went back and forth along the
   channel on small buffers and reached the taps at 288 to 493 ps (r19,
   run 6).
4. Each region is delayed at its tap, by buffers, until the mean arrival
   of its registers at SS meets the latest region's within about one
   buffer's step (5 to 20 ps).
5. Each tile clock pin hangs on its corridor's trunk net, or an earlier
   trunk net where that comes too late, and is delayed by buffers placed at
   the pin up to the mean register arrival less the tile's own clock
   latency (197.6 ps at SS at a 30 ps input slew, the
   ``max_clock_tree_path`` of the tile's view). From a trunk buffer in the
   middle channel the wire runs along the channel and up the corridor to
   the pin on the tile's west edge.
6. The SRAM clock gates and the operand slots' gates are hung on taps as
   in release 1.1, but only on a net whose driver has an L-shaped way to
   the gate round every tile.
7. Clock buffers without a load are taken out, and every clock buffer is
   then held from repair, so that the tree keeps the LVT cells and sizes
   that it was balanced with. The tree builder is given only LVT buffers.

A delay buffer may leave at most 40 ps of slew at SS at the pin that it
times. The routed repair evens out the tile clock pins again on the
extracted wires, and may add a buffer in front of a pin's delay buffer
where a smaller size is not enough. The top's detailed routing keeps the
clock layers too, and ``make clock-wire-top`` fails on any clock wire over
a tile on M6 or M7 and on any clock wire above M5.

.. list-table:: Aims and r19 run 13 at the final stage (SS unless given)
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Aim
     - r19 run 13
   * - Clock wire over the tiles, every layer
     - 0, pin access aside
     - 0.1 um (M4 pin access), none above M5
   * - Tile clock pins
     - within 20 ps
     - 260.1 to 269.5 ps (9.3 ps)
   * - SRAM clock lead over the mean top register
     - about 40 ps
     - 30.8 to 42.8 ps (21.1 to 39.6 ps at FF)
   * - Flat skew, both levels
     - at most 100 ps
     - 72.0 ps (SS), 66.5 ps (FF)
   * - Root buffer from the ``clk`` port
     - about 10 um
     - 2.2 um

The clock comes later than in release 1.1: the top's registers at SS span
416.4 to 476.4 ps (335.0 to 388.6 ps in r16) and the tile clock pins
260.1 to 269.5 ps (188.9 to 200.4 ps), about 75 ps more, because the tree
now runs on M2 to M5 and round the tiles. The 5% derate on the clock paths
that a tile register and a top register do not share is about 23 ps on the
worst path across a tile boundary, and a port path, which shares no clock
path with its reference register, carries about 43 ps of derate at SS.
Flat timing, which counts both, is run on every layout.

The SRAM clock lead is aimed against the mean top register, but the bank's
own ``held_word_q`` registers launch into the SRAM as well and set its hold
(review row 43). Hold into the SRAMs at FF is +8.1 ps in run 13; an aim
against the launching registers is open.

Input-port hold
~~~~~~~~~~~~~~~

Release 1.1's operand ports ended 15 to 20 ps past their hold need at FF,
with 2,677 hold buffers on input-port paths (r16). Two causes hold in
release 2.0's flow too. The tree stage and global route judge port hold
on estimates that put the operand registers' clock later against the
ports' reference register than extraction does, so they pad for a need
that the routed layout does not have, and no later stage takes a buffer
out: with them, the ports ended +15.2 ps worst and +32.5 ps median at FF
with 3,896 hold buffers (r19, run 8). And a hold repair that pads ends
which already meet its margin overshoots by a delay cell's step. So the
hold repairs before routing leave the input ports out
(``TOP_PORT_HOLD_AT_ROUTES=1``, the default), and every hold repair pads
no end that already meets its margin (``tools/routed_repair.tcl``).

Flat timing across the hierarchy (``make flat-timing-routed``, one of the
project's own sign-off checks) counts the tiles' registers in its mean
clock arrival, and at FF they come earlier against the top's registers than
at SS. Its port reference at FF then sits about 11 ps earlier than the
top's own, which sign-off's slack check also takes, since it times the
tiles by their views, and ports repaired to the bare margin missed hold by
up to 6.5 ps flat (r19, run 10). The routed repair therefore repairs the core
inputs against a minimum input delay 12 ps lower than the constraints'.
In run 13 the operand ports end +15.1 ps worst and +21.1 ps median at FF
by the top's own timing, about 3 and 9 ps by the flat reference, with
2,273 hold buffers on operand port paths.

With the scan enable free for repair, the tiles' scan outputs, which the
constraints hold at 0, are freed too, so that chains from a tile into the
top's registers get hold repair (one missed by 6.1 ps in flat shift timing,
r19, run 11).

Timing on extracted wires
~~~~~~~~~~~~~~~~~~~~~~~~~

The routed repair's own timing read no wires in release 1.1: its
extraction reached the timer only through a parasitics file, which only
the final stage wrote and read. Its evening of the tile clock pins and the
SRAM taps therefore ran on wireless timing. Each extraction in that stage
now writes the parasitics and reads them for every corner. The final
stage's setup then differs from sign-off's by the extraction alone:
+29.4 ps against +41.3 ps at SS on release 1.1's top, with hold within
0.2 ps at every corner. Sign-off's extraction read into the flow's timer
gives sign-off's figures within 0.4 ps.

Spares and the east band
~~~~~~~~~~~~~~~~~~~~~~~~

The top's detailed placement stage adds release 1.2's spare clusters with
the design: 42 clusters of 13 cells, 546 cells in all, in the west band,
the bank gaps and the east band between the bands on a 30 by 50 um grid,
and in the south and north bands on a 60 by 20 um grid. The regions are
found from the tile and SRAM boxes. Every spare is LVT, tied low by its
cluster's tie cell, ``dont_touch``, off scan (they come after the chains
are stitched) and off the clock tree, and named ``spare_``. In run 13 every
spare stands within 1.84 um of its grid point.

The east band (30.8 um by 272.7 um) holds the pass sequencer, about 780
registers and 8% of its area in logic, most of it beside tile 7, the east
corridor's clock and spares. The rest stays free, because the outline was
fixed at RTL freeze and the bands share what the four columns leave.

Electrical repair
~~~~~~~~~~~~~~~~~

``scripts/repair_breakdown.tcl`` counts every buffer that the flow added,
by the step that added it and the class of net that it drives. On release
1.1's top the electrical repair's 13,226 buffers are 3,402 on the
broadcasts from the top to all eight tiles, 2,657 on tile outputs (mostly
the results to the south band), 2,634 on tile links, 3,624 on the top's own
nets, 538 on ``scan_en`` (14.2 mm of net) and the rest on scan chains,
resets, ports and SRAM pins. Most are 15 to 45 um apart, as the tool's
spacing rules ask, and over 3,000 of them sit on wires that cross a tile
in its stripes. The broadcasts and ``scan_en`` reach every tile by design.
The results of the north row could collect in the middle channel instead
of running to the south band, and the links that pass a bank could run in
the channel. Neither is in release 2.0's floorplan, which keeps the tile
and bank places, so the count stays about the same (13,563 in run 13).

Reference
---------

The FP32 adder in each node rounds three normalization candidates in
parallel with plain increments that synthesis builds. A flagged prefix
adder, which yields sum and sum+1 from one carry tree (Design
of Structure Optimization for Flagged Prefix Adder, section 4.1), is the
alternative if the rounding step ever limits a node stage. It bears on the
adders inside a node only.
