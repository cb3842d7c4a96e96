Integrating Colugo-RSU
======================

Colugo-RSU is delivered as one hard macro, ``colugo_rsu``, of 367.740 x
277.020 um, which holds the eight lane tiles (``rsu_tile``) and the eight
SRAMs. You place one unit per shader core, with its north edge towards the
operand collector, its south edge towards the writeback crossbar and its
west edge towards the clock, reset, ring and scan routing. The east edge
has no pins. The port behaviour, the clock periods and uncertainties, the
port budgets and the reset rules are given in the specification
(*Colugo-RSU interface*) and are not repeated here.

Every figure below names the run that made it. Run r16 is release 1.1,
the clean build of commit 589f466, whose final layouts of both levels are
those of run r15 (run 6) to the byte. Releases 1.0 and 1.0.1 (runs r12 and
r13) had other layouts, and their figures no longer hold. Positions are in
um from the macro's lower left corner.

Pins
----

The abstract blocks M1 to M7 over the whole macro except at the pins, so you
cannot route chip signals across the unit below M8. Each pin is left open
by the spacing that the kit asks beside the obstruction next to it (see
`Known limits`_). On M8
the abstract blocks only the unit's supply straps, and on M9 nothing but
the supply pins themselves. Every signal pin is a shape 0.024 um wide and
0.084 um deep at the edge, on M5 at the north and south edges and on M4 at
the west edge, with a minimum pitch of 0.096 um. The supply pins are the M9
straps described under `Power`_.

.. list-table:: Signal pins of the top's abstract (r16)
   :header-rows: 1
   :widths: 10 44 8 38

   * - Edge
     - Pins
     - Layer
     - Position
   * - north
     - ``operand_data`` (1,024)
     - M5
     - x 49.260 to 315.756
   * - north
     - ``operand_active``, ``operand_segment`` (32 each)
     - M5
     - x 50.508 to 280.908
   * - north
     - ``operand_desc`` (32), ``operand_valid``, ``operand_ready``
     - M5
     - x 178.476 to 189.996
   * - south
     - ``result_data`` (1,024), ``result_mask`` (32)
     - M5
     - x 65.100 to 324.492
   * - south
     - ``result_ready``, ``result_valid``
     - M5
     - x 189.612 and 189.996
   * - west
     - ``scan_in``, ``scan_out`` of chains 2, 3, 6, 7, 10, 11, 14, 15
     - M4
     - y 31.788 to 33.228
   * - west
     - ``scan_in``, ``scan_out`` of chains 16 to 19
     - M4
     - y 82.764 to 83.340, and ``scan_in[16]`` at y 108.300
   * - west
     - ``scan_en``
     - M4
     - y 115.884
   * - west
     - ``rst_n``
     - M4
     - y 132.876
   * - west
     - ``clk``
     - M4
     - y 141.228
   * - west
     - ``scan_in``, ``scan_out`` of chains 0, 1, 4, 5, 8, 9, 12, 13
     - M4
     - y 161.484 to 171.660
   * - west
     - ``ring_rst_n``
     - M4
     - y 193.836
   * - west
     - ``ring_clk``
     - M4
     - y 199.404
   * - west
     - ``ring_out_data`` (8), ``ring_out_valid``
     - M4
     - y 211.404 to 213.900
   * - west
     - ``ring_in_data`` (8), ``ring_in_valid``
     - M4
     - y 221.676 to 222.444

The bits of a bus are not placed in index order. Take each pin's position
from the full table, which ``make pin-table`` writes from the top's LEF
(``build/colugo_rsu/views/colugo_rsu.lef``) with ``scripts/pin_table.py``.
It puts one line per pin, with its direction, edge, layer and the centre of
its shape, in ``build/own/pins/colugo_rsu.pins.tsv``, and the summary above
in ``colugo_rsu.pin_groups.tsv`` beside it.

The unit's constraints assume that a BUFx4_ASAP7_75t_L drives every input,
and they load ``result_*`` with 6 fF and ``operand_ready``, ``ring_out_*``
and ``scan_out*`` with 4 fF. The scan ports have 445 ps of input and output
delay in ``func``, against ``ring_clk`` for chain 19 and ``clk`` for the
rest. In ``shift`` every port has 2.0 ns.

The reserved descriptor bits ``operand_desc[31:21]`` are read by no logic,
so flat timing lists their 11 ports as unconstrained endpoints in both
modes, and no other endpoint (r16). The constraints give that
reason on an ``unconstrained`` line, which the hand-off and flat timing
checks read.

Clocks
------

``clk`` enters on M4 at y 141.228 and ``ring_clk`` at y 199.404, both on the
west edge, and each drives the unit's own tree. Balance your clock
distribution against the insertion delay that the Liberty views publish as
the minimum and maximum clock tree path of each clock pin. The table gives
them for a rising edge with 20 ps of transition at the pin. The views hold
the full tables from 0 to about 310 ps of transition, and the falling edge
comes later (at SS, ``clk`` 296.2 to 391.2 ps).

.. list-table:: Published insertion delay in ps (r16, func models)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` min
     - ``clk`` max
     - ``ring_clk`` min
     - ``ring_clk`` max
   * - SS, 0.63 V, 100 C
     - 291.8
     - 375.8
     - 50.5
     - 55.8
   * - TT, 0.70 V, 25 C
     - 220.3
     - 285.8
     - 40.0
     - 44.0
   * - FF, 0.77 V, 0 C
     - 179.8
     - 234.9
     - 33.6
     - 36.9

The pin capacitance is 9.88 fF on ``clk`` and 5.36 fF on ``ring_clk`` at SS,
and 10.34 fF and 5.81 fF at FF. The final stage of r16 measured ``clk`` at
SS without derates at 188.9 to 200.4 ps at the eight tile clock pins, 335.0
to 388.6 ps at the top's registers and 320.3 to 332.1 ps at the SRAM clock
pins, which the SRAM clock gates drive 29.1 to 40.9 ps ahead of the mean
register (17.9 to 23.7 ps at FF).

Resets
------

``rst_n`` and ``ring_rst_n`` reach only the first stage of a two-stage
synchronizer, clocked by ``clk`` and ``ring_clk`` respectively, so they
need no timing against either clock. Both clocks must run while either
reset is asserted, because the resets take effect only at clock edges and
their minimum lengths count cycles of both clocks. Hold ``rst_n`` low
for at least 4 ``ring_clk`` cycles plus 6 ``clk`` cycles (24 ``clk`` cycles,
21.3 ns, in ``func``) and ``ring_rst_n`` for at least 4 ``ring_clk`` cycles
(16 ns), as required in *Colugo-RSU interface*, section Resets, Minimum
lengths.

Scan
----

The stitched top has 20 chains. Each chain that passes through a tile
continues through a share of the top's ``clk`` registers, so every ``clk``
chain has the same number of shift cycles within one.

.. list-table:: Scan chains as stitched (r16)
   :header-rows: 1
   :widths: 20 14 14 52

   * - Chains
     - Clock
     - Flops
     - Contents
   * - ``scan_in[15:0]``
     - ``clk``
     - 1,773 or 1,774
     - Chain k of tile t on bit 2t+k (1,501 flops), then 272 of the top's
       registers, or 273 on chains 1, 5, 6, 9, 10, 13 and 14
   * - ``scan_in[18:16]``
     - ``clk``
     - 1,774, 1,773, 1,774
     - The rest of the top's ``clk`` registers
   * - ``scan_in[19]``
     - ``ring_clk``
     - 65
     - The ring domain's registers

The shift constraints run both clocks at 5 ns (200 MHz). The final stage of
r16 met them with +455.2 ps of setup at SS and +8.3 ps of hold at FF, and
the scan shift of the final netlist (``make scan-shift-top``) passed on all
20 chains. Each ``scan_out`` is driven through an AND with ``scan_en``, so it
stays at 0 while ``scan_en`` is 0. The chains are stitched by location
after the first global placement. After the clock tree is built, the top's
part of each ``clk`` chain is ordered again, leaf by leaf of the clock tree,
and the chain ends beside its scan output, so the order of the top's flops
differs from release 1.0's. Take the chain order from the delivered netlist
of the build that you receive.

In ``shift``, run ``ring_clk`` in phase with ``clk``. The shift
constraints time ``ring_clk`` as a copy of ``clk``, because ``scan_en``
enters both clock domains. Change ``scan_en`` no earlier than a ``clk``
edge and let it settle at the pin within 2.0 ns after the edge, so at least
3.0 ns before the next edge at 200 MHz. The edge is counted at the mean
clock arrival of the registers, as for every port budget. The unit leaves
margin on it. At SS, flat across both levels, ``scan_en``
reaches every scan flop and clock gate with at least 1.9 ns to spare, so it
may settle as late as 1.1 ns before the next ``clk`` edge, and each
``scan_out`` follows a change of ``scan_en`` within 0.35 ns. Its hold margin
is at least 54.8 ps at FF (run r21).

Power
-----

The unit has one supply, VDD, and one ground, VSS, with no power domains or
switches. Its supply pins are vertical M9 straps, 1.6 um wide, from y 2.151
to 274.869, in pairs 8 um apart under each column of bumps:

.. list-table:: Supply straps (r16, unchanged since r10)
   :header-rows: 1
   :widths: 10 10 14 66

   * - Rail
     - Layer
     - Straps
     - Centres
   * - VDD
     - M9
     - 16
     - x 4.87 and 12.87, repeated every 50 um up to 354.87 and 362.87
   * - VSS
     - M9
     - 14
     - x 29.87 and 37.87, repeated every 50 um up to 329.87 and 337.87
   * - VDD
     - M8
     - 27
     - y 8.16 to 268.16 every 10 um, from x 4.07 to 363.67
   * - VSS
     - M8
     - 28
     - y 3.16 to 273.16 every 10 um, from x 2.888 to 359.832

The M8 straps, also 1.6 um wide, are not pins and are blocked in the
abstract, and the M9 straps are open to your grid. The grid is built for 16 um bumps on a 50 um grid for each rail,
with VSS 25 um off VDD in both directions: 48 VDD bumps centred at x 8.87 +
50i and y 13.51 + 50j (i from 0 to 7, j from 0 to 5), and 35 VSS bumps at x
33.87 + 50i and y 38.51 + 50j (i from 0 to 6, j from 0 to 4). Each bump feeds
the two M9 straps under it at four points, 4 um either side of its centre
in x and y. The sign-off's IR analysis feeds the grid at exactly these 192
VDD and 140 VSS points, which the power grid stage writes and
``signoff/colugo_rsu.power.toml`` holds. If your bumps sit elsewhere, the IR
figures below do not hold.

The power report (``make power-report``, ``build/own/power_report/power.txt``)
of run r16, made on the final netlists and extracted wires with the
testbench's workload, gives this current in each rail. VSS returns the same
current as VDD. The figures include the SRAMs and are therefore estimates
(see `Known limits`_). No FF figure was made.

.. list-table:: Current per rail (r16)
   :header-rows: 1
   :widths: 30 35 35

   * - Corner
     - Full load
     - Idle (clock running, no valid warp)
   * - TT, 0.70 V
     - 246.63 mA
     - 5.23 mA
   * - SS, 0.63 V
     - 235.16 mA
     - 11.35 mA

The static IR drop within the unit must stay at or below 3% of the supply
per rail, with 1.0% allotted to the tile and 2.0% to the top. The drops of
the two levels add. The top's drop is measured from the bump feed points, so
the drop in the package and in your grid above M9 is not included.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 22 16 16 16 30

   * - Level
     - VDD
     - VSS
     - Limit
     - Run
   * - Tile
     - 0.40%
     - 0.53%
     - 1.0%
     - r16
   * - Top
     - 1.31%
     - 1.21%
     - 2.0%
     - r16
   * - Sum
     - 1.71%
     - 1.74%
     - 3%
     -

The tile's drop is at the 16.80 mW of its own full-rate bench. The top's
analysis draws 16.80 mW at each of the eight tiles and 8.27 to 8.29 mW at
each SRAM (estimates from its abstract), with the top's own cells at their
power in the top's workload, fed at the bump feed points above.

Views
-----

``make handoff`` collects the views of both levels after their back end,
under ``build/handoff/colugo_rsu`` and ``build/handoff/rsu_tile``: the
merged GDS, the LEF, a Liberty model for each mode and corner, the routed
netlist, the parasitics, and self-contained constraints for ``func`` and
``shift``. It writes ``build/handoff/MANIFEST.tsv`` with the size and
SHA-256 checksum of each file and the commit and run that made them, and
``make handoff-check`` compares a copy with it. The document *Hand-off
views* describes the files, their checks and the manifest.

The views contain the following, and you add the rest:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - Contains
     - You add
   * - Liberty, ``colugo_rsu.MODE.CORNER.lib``
     - The mode's case analysis, the built clock tree, and the sign-off
       derates of 5% on the unit's own cells and wires (10% on the SRAMs)
     - Clock uncertainty, input drivers and output loads. No further derate
       on the model's arcs.
   * - Constraints, ``colugo_rsu.MODE.sdc``
     - Clocks with the unit's uncertainty, the derates, a BUFx4_ASAP7_75t_L
       driving every input, the loads and the port budgets of the
       specification, as the unit was signed off
     - Nothing, when you time the unit alone; your own clocks, drivers and
       uncertainty when you time it in the chip
   * - Abstract, ``colugo_rsu.lef``
     - Pins and obstructions as under `Pins`_
     - Your supply connection to the M9 straps

A model's minimum period counts the derates but not the uncertainty. At SS
it is 834.6 ps for ``clk`` in ``func``, against the 889 ps period, and
834.6 ps in ``shift`` too, against 5 ns (r16). The insertion delays under
`Clocks`_ come out of the models without derates.

Two more targets give you figures of the delivered layout. ``make
power-report`` writes the rail power and current above, by corner, window,
level and group, to ``build/own/power_report/power.txt`` and ``power.csv``.
``make cell-breakdown`` counts the cells of the placed and routed top and of
the routed tile by purpose, with the hold buffers by where their chains start
and end, in ``build/own/cell_breakdown``.

Release 2.1
-----------

Release 2.1 is signed off (run r21, commit 9a51088). Its layouts and
netlists are release 2.0's, and only its ``shift`` constraints and
``shift`` timing models change. What changes for you:

* The ``shift`` constraints time ``scan_en`` to every load, and the
  ``shift`` models of both levels carry its setup and hold checks and its
  paths to the scan outputs (see `Scan`_).
* In ``shift``, run ``ring_clk`` in phase with ``clk``. The top's ``shift``
  constraints time ``ring_clk`` as a copy of ``clk``.

Release 2.0
-----------

Release 2.0 is signed off (run r20, commit 961609f). Its top is laid out
again on release 1.2's tile, and its pins, outline, tile, abstracts of the
tile and grid are release 1.2's. ``make handoff`` delivers it, with both
levels' spare lists. The figures above are release 1.1's unless this
section gives others. What changes for you:

* The clock reaches the top's registers later: 416.4 to 476.4 ps at SS
  (release 1.1 335.0 to 388.6 ps), the tile clock pins at 260.1 to
  269.5 ps (188.9 to 200.4 ps). The top's timing models carry these
  latencies. The ``clk`` port drives one buffer input 2.2 um away, and no
  wire beyond it.
* No clock wire of the top crosses a tile, and no clock wire runs above M5,
  so chip routing over the unit on M6 and M7 meets none of its clock.
* ``MODE.clock_gate_force`` behaves as in release 1.2. Idle power at TT is
  3.3 mW of standard cells and 1.0 mW of SRAMs with the bit clear, and
  64.8 mW and 25.2 mW with it set; 148.5 mW and 25.4 mW at full load (r20
  power report; SRAM figures are model estimates).
* The top's hold margin at FF is +2.4 ps by sign-off (release 1.1
  +8.2 ps), setup at SS +35.7 ps, port skew 32.3 ps against 44.5 ps, and
  static IR drop 1.39% (VDD) and 1.24% (VSS) at the top.
* Spares: 208 in the tile and 546 at the top, placed with the design, as
  in release 1.2 (see *Hand-off views*).

Release 1.2
-----------

Release 1.2 is an engineering change on release 1.1's layouts (runs r17
and r18). In its release run (r18) the tile passed sign-off at the release
bars, and the top passed every check but one: its mutant draw reached 25
of 30 with the locked testbench alone, against a bar of 26. So release 1.2
is not signed off (see the README). Its pins, outline, abstracts, grid
and clock tree are release 1.1's, and the figures above hold for it unless this section gives others. What
changes for you:

* While ``MODE.clock_gate_force`` is set, every SRAM clock has an edge in
  every cycle, stalled or not, from the fourth ``clk`` edge after the ring
  write (see the specification). Idle power then rises: at TT 63.8 mW of
  standard cells and 25.2 mW of SRAMs (model estimate) against 2.6 mW and
  1.0 mW with the bit clear, and 147.3 mW and 25.4 mW at full load (power
  reports of r17 and r18, equal). Clear the bit for any power measurement.
* Each level holds spare cells for metal-only fixes: 208 in the tile
  (16 clusters) and 546 at the top (42 clusters in the west, east, south
  and north bands and the bank gaps), listed in each level's
  ``spares.csv`` (see *Hand-off views*). They are tied off, draw only
  leakage, and have no clock: the 16 and 42 spare flops show as unclocked
  registers in a timing read of the netlists.
* The top's own worst setup slack is unchanged (+29.4 ps at SS in the
  flow's final report), and flat timing's worst func setup slack is
  +12.8 ps at SS, on the path from ``operand_valid`` to bank 1's SRAM
  enable through the change's gate (r17 and r18). The top's sign-off gives
  +30.1 ps setup at SS on the same class of path (``operand_valid`` to bank
  7's enable) and +8.2 ps hold at FF (r18).
* In every state after a reset, no bank's SRAM is accessed without its
  clock gate's enable, on both releases' RTL (tests/formal). An SRAM clock
  edge that no access asks for comes only with ``ce_in`` low.

Known limits
------------

* The SRAM (``fakeram_256x128``) has an abstract model only, characterized
  at 0.7 V and 25 C. Its timing view serves every corner, with twice the
  derate of the cells, and its power is taken unchanged at SS. Every timing,
  power, current and IR figure that rests on it is an estimate. The SRAM
  cells in the GDS are empty, because the kit has no layout for them.
* Each bank gates its SRAM's clock when the bank is idle. The idle saving
  (the SRAMs take 1.031 mW idle against 25.350 mW at full load at
  TT, r16) is the model's flat energy per clock edge, so it is an estimate
  too. The gated SRAM clock still has an edge during every reset and after
  every spill, and in release 1.2 in every cycle while
  ``MODE.clock_gate_force`` is set.
* The spare flops of release 1.2 are plain flops without a scan input, so
  a fix that uses one leaves it out of the scan chains unless the fix also
  stitches it into a chain.
* The top's sign-off and its Liberty views time each tile through the
  tile's Liberty model, the top's view of the tile, and not through its
  netlist. Timing flat across the hierarchy is the project's own check, ``make flat-timing-routed``, which
  passed on r16 in ``func`` and ``shift`` at SS, TT and FF with a worst
  setup slack of +27.4 ps (``func``, SS) and a worst hold slack of
  +8.0 ps (FF), against the top's own +41.3 ps and +8.2 ps.
* The kit's extraction rules hold one corner, so the parasitics of every
  corner come from one extraction, and the SS power uses the TT wires.
* The top's east-west wires cross the tiles on M6, in 21 stripes of 40
  tracks that each tile leaves free. The tile was extracted with those
  tracks filled by grounded M6, so a top wire there is counted as ground at
  the tile's side. The top's clock tree also runs in the stripes (936 um of
  it over the tiles in r16), at least 0.176 um from any tile wire, and its
  coupling to the tiles' wires is seen by neither level's extraction.
* Your routing on M8 between the unit's straps and on M9 between its pins
  passes over the unit's own M7 wiring, which the unit's extraction and
  timing views do not see. Leave a margin on those nets or keep your
  routing off the unit.
* Each pin is opened by the spacing that the kit's rules ask between the
  pin and the obstruction beside it. That is 0.072 um at the pin's inner
  end and beside wide obstruction, and 0.025 um beside the narrow strip
  left between two pins 0.096 um apart. The unit's own metal that lies
  within this clearance is not blocked, for example just beyond a pin's
  inner end, or along the edges of a wire on the track between two close
  pins. No chip router was tried on the abstract.
