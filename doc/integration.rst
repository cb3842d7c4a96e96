Integrating Colugo-RSU
======================

Colugo-RSU is delivered as one hard macro (``colugo_rsu``) with the eight
lane tiles (``rsu_tile``) and eight SRAMs inside it. You place one unit per
shader core, with its north edge towards the operand collector, its south
edge towards the writeback crossbar and its west edge towards the clock,
reset, ring and scan routing. The port behaviour is given in the interface
specification (``interface.rst``) and the floorplan in the plan
(``plan.rst``). This guide lists what the chip needs from you and what you
get.

Ports and budgets
-----------------

The budgets are input and output delays against the mean arrival of the
port's clock at the unit's registers, in ``func``. The limits hold at SS
(0.63 V, 100 C) for setup and at SS and FF for hold.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 16 16 16

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
     - Driver, load
   * - ``operand_*``
     - north
     - ``clk``
     - 355 ps
     - 355 ps
     - BUFx4_ASAP7_75t_L, 4 fF
   * - ``result_*``
     - south
     - ``clk``
     - 445 ps
     - 445 ps
     - BUFx4_ASAP7_75t_L, 6 fF
   * - ``ring_*``
     - west
     - ``ring_clk``
     - 2.0 ns
     - 2.0 ns
     - BUFx4_ASAP7_75t_L, 4 fF
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - west
     - ``clk`` (chain 19 ``ring_clk``)
     - 445 ps
     - 445 ps
     - BUFx4_ASAP7_75t_L, 4 fF
   * - ``rst_n``, ``ring_rst_n``
     - west
     - asynchronous
     - 889 ps bound
     -
     - BUFx4_ASAP7_75t_L

In ``shift`` every port has 2.0 ns of input and output delay. The operand
pins sit along the north edge above the tile column that uses them, and the
result pins along the south edge below it, so you should route the 1,024-bit
buses straight in from those edges without crossing them over the unit.

Clocks
------

``clk`` is 889 ps in ``func`` and 5 ns in ``shift``. ``ring_clk`` is 4 ns
in ``func`` and 5 ns in ``shift``. The two clocks are asynchronous to each
other and every path between them goes through a synchronizer or a
handshake. Both enter at the west edge. The unit's own tree balances its
registers and the tile clock pins to within 100 ps of skew across both
levels, and its Liberty view gives the insertion delay of ``clk`` and
``ring_clk`` that you balance against. The unit assumes 25 ps of setup and
8 ps of hold uncertainty on ``clk`` and 120 ps and 10 ps on ``ring_clk``.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins.
Each is synchronized inside the unit on its own clock, so you may assert and
release them at any time, but both clocks must run while a reset is
asserted. Each reset must be held for its minimum length, in cycles of both
clocks, given in the interface specification. A reset of one domain alone
leaves the other domain working. While the core is in reset
``operand_ready`` and ``result_valid`` are 0, and a warp that was
transferred but not yet returned is dropped. The scratchpad survives a core
reset, except for entries whose spill or flush was in flight.

Control ring
------------

The unit is one node of the shader core's control ring on ``ring_clk``. It
takes 8-bit symbols on ``ring_in_data`` with ``ring_in_valid`` and passes
them on, one cycle later, on ``ring_out_data`` with ``ring_out_valid``. The
frame format, the registers and their addresses are in the interface
specification. Use ``MODE.accept_hold`` to stop the unit taking new warps
(for example before a core reset in the middle of traffic), and
``STATUS.busy`` to see when the warps already taken have finished.

Scan
----

The unit has 20 scan chains with full scan and synchronous reset. In
``shift`` you drive ``scan_en`` to 1 and run both clocks at 200 MHz.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Chains
     - Clock
     - Contents
   * - ``scan_in[15:0]``
     - ``clk``
     - Chain k of tile t, then a share of the top's core registers, on bit
       2t+k
   * - ``scan_in[18:16]``
     - ``clk``
     - The rest of the top's core registers
   * - ``scan_in[19]``
     - ``ring_clk``
     - The ring node's registers

Each tile chain holds 1,501 flops (``make scan-shift-tile``, which shifts a
pattern through both chains of the stitched tile). When the top is
stitched, its core registers are shared out so that the 19 ``clk`` chains
are equally long: 272 top registers after each tile chain and 1,773 in
each of chains 16 to 18, so every ``clk`` chain takes 1,773 or 1,774 shift
cycles. Chain 19 holds the 65 ring registers. Each scan output is driven by an
AND of its chain's last flop and ``scan_en``, so it is 0 in ``func`` and
carries the chain in ``shift``. The tile chains are gated inside the tile
and the top's own chains at the top. ``scan_en`` is also the test enable of
every clock gate, and it holds both reset synchronizers' outputs off during
shift. Hold it at 0 in ``func``.

Power
-----

The unit has one supply, VDD, and one ground, VSS, with no power domains or
switches. Its supply pins are the M9 straps, which you feed from 16 um bumps
on a 50 um grid for each rail, VDD and VSS staggered by 25 um. The static IR
drop inside the unit is held to 3% of the supply per rail, 1.0% in the tile
and 2.0% at the top, with 5 mW per SRAM at full rate. The drop in the
package and in your grid above M9 is not included.

The idle standard-cell power (clock running, no valid warp) is at most 15%
of full-load power, because every tile stops its own clock tree while it
holds no beat. The unit takes this figure from the testbench's activity.

Hand-off views
--------------

``make backend-tile`` and then ``make place-top backend-top`` build both
levels from the repository's own checkout and the installed tools, and
``make signoff`` does the same and signs them off. The views of
``colugo_rsu`` land in ``build/colugo_rsu`` and those of the tile in
``build/rsu_tile``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - ``final.gds``: layout of ``colugo_rsu`` with the tile layouts merged in;
       the SRAM cells stay empty, since the kit has no layout for them
   * - LEF
     - ``views/colugo_rsu.lef``: abstract with pins on the north, south and
       west edges, every layer up to M7 blocked over the whole area, and the
       M9 supply straps
   * - Liberty
     - ``views/colugo_rsu.SS.lib``, ``.TT.lib`` and ``.FF.lib``: timing
       models of the unit, each written with that corner alone loaded, from
       constraints without input drivers, case analysis or derates
   * - Netlist
     - ``colugo_rsu.v`` and ``build/rsu_tile/views/rsu_tile.v``: routed
       netlists of the top and of the tile
   * - SPEF
     - ``colugo_rsu.spef`` and ``build/rsu_tile/views/rsu_tile.*.spef``:
       extracted parasitics of each level (one set of extraction rules
       serves every corner)
   * - SDC
     - ``views/colugo_rsu.func.sdc`` as the timer holds it on the layout,
       and the source constraints by mode (``constraints/colugo_rsu.func.sdc``
       and ``constraints/colugo_rsu.shift.sdc``)

The SRAM's timing view is typical only, so every timing and power figure
that depends on it is an estimate.

Scheduling dependent passes
---------------------------

The warp scheduler sees only ``operand_ready``, so the unit is always safe
to drive. The rules below tell you how to keep it at full rate.

* Latency: without stalls the first cycle with ``result_valid`` is 24
  cycles after the transfer cycle, and at most 26 for a chained pass and
  the warps right behind it, within the 28 that the scheduler's dependency
  timer assumes. A held fill keeps that latency, because it is held before
  its transfer.
* Operand handshake: raise ``operand_valid`` without waiting for
  ``operand_ready``, and hold the warp until it is taken. The unit takes at
  most one warp every two cycles.
* Result handshake: you may wait for ``result_valid`` before raising
  ``result_ready``, and you must take a result at the edge after you have
  raised ``result_ready``.
* Fill after spill: a fill of an entry transferred 24 or more cycles after
  the spill or flush of that entry, without stalls, is never held. A fill
  presented sooner is held until then, by at most 24 cycles plus the stall
  cycles in between.
* FP32 chains: one FP32 add, min or max chain alone runs at one warp every
  four cycles. Interleave two chains, or a chain and other work, to keep one
  warp every two cycles. A single-warp FP32 operation (first = 1) runs at
  full rate.
* One pass per chain at a time: a warp waits for the last beat of any older
  warp with the same chain number, even with first = 1, and it is not
  taken until that warp has started to issue. Give independent work
  different chain numbers.
* Totals recipe: to reduce many warps at full FP32 rate, reduce each warp
  with first = 1 and ``total`` = 1 into its own totals lane, flush the
  totals vector to an entry, and reduce that entry with a fill pass. In the
  final pass you must clear ``operand_active`` for every lane whose pass
  total was empty, because the totals vector stores the identity there and
  no empty flag.
