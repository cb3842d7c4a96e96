r19: release 2.0 layouts, the top's clock tree under the layer limit
====================================================================

Release 2.0 lays the top out again from its RTL, with release 1.2's force
register in ``rtl/`` (review row 39). The runs below were made on
2026-12-25 and 26 between 22:20 and 00:40, in the build folder's
``build/v2`` (runs 1 to 8 and 10 to 13) and ``build/v2b`` (run 9), at 8
to 10 threads, on release 1.2's routed tile (``build/eco/rsu_tile``, final
DEF ``a9830e2fc6fff203d4bdb7d490667166``). Each run starts from the tree
stage on the same placement unless it says otherwise. The plan's release
2.0 section gives the design; this record gives the runs that decided it.

.. image:: pictures/r19-top-routed.png
   :width: 500

The routed top of run 13. The clock runs in the bands, the channels and
the strips between the tile columns; no clock wire crosses a tile.

The runs
--------

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - Change
     - Outcome
   * - 1
     - Release 1.1's flow on the new RTL (synthesis 23,777 cells) to global
       route
     - Setup +28.6 ps (SS), hold +9.2 ps (FF), no overflow; 795 um of
       clock M6 over the tiles by the global route's guides
   * - 2
     - Every clock net held to M2 to M5, which the tiles block, on
       release 1.1's tree
     - The tree came out as before, since its builder does not see the
       limit. Global route: setup skew 655.7 ps, setup -358.7 ps (SS) and
       hold -301.1 ps (FF) before repair, -312.7 ps after, one gcell edge
       over capacity. Stopped.
   * - 3 to 5
     - The tree built in regions (gated trees, then one tree per corridor
       half, then the builder's own trunk), under the limit
     - Global route +15.9 ps and +8.5 ps, no clock guide over a tile;
       final +18.2 and +8.1 ps, tile clock pins 36.4 ps apart (the routed
       repair evened them on timing without wires), flat skew 115.2 ps
       (limit 100)
   * - 6
     - Regions delayed to the latest at their taps, tile pins hung on
       any clk net in reach
     - The builder's trunk reached the taps at 288 to 493 ps; tile pins
       113.1 ps apart at the final stage. Dropped.
   * - 7
     - The flow's own trunk of ten buffers in the middle channel, a root
       buffer at the port, tile pins on their corridor's trunk net
     - Final +18.6 and +2.1 ps, tile pins 23.5 ps apart, hold into the
       SRAMs +3.9 ps at FF
   * - 8
     - Taps for the SRAM and port gates only on nets with an L-shaped way
       round the tiles; the routed repair times on its extraction and may
       chain a second delay buffer
     - Final +16.4 and +2.2 ps; tile pins 15.5 ps apart; flat skew 82.0
       and 71.3 ps; flat setup +1.0 ps inside tile 0, whose clock pin saw
       56 to 63 ps of slew from a ``BUFx2``; operand ports +15.2 ps worst
       and +32.5 ps median at FF, 3,896 hold buffers on them
   * - 9
     - Input ports left to the routed hold repair
       (``TOP_PORT_HOLD_AT_ROUTES=1``)
     - Final +24.1 and +2.0 ps; operand ports +2.0 ps worst, +8.6 ps
       median at FF, 1,405 hold buffers on them
   * - 10
     - Delay buffers held to 40 ps of slew at the pin, the constraints
       read again after the port exception, trunk fixed in place, clock
       buffers held from repair, idle clock buffers taken out, delay
       buffers at the pin's box, clock layers in detailed routing, run 9's
       setting on by default
     - Final +18.8 and +2.4 ps; tile pins 9.2 ps apart; root 2.2 um from
       the port; flat setup +18.8 ps, flat hold -6.5 ps at FF on 1,154
       input port ends; 548 SLVT cluster buffers in the gated trees
   * - 11
     - Core inputs repaired against a minimum input delay 12 ps lower
     - Flat func met (+27.4 and +2.3 ps); flat shift hold -6.1 ps at FF
       on one chain from tile 5's scan output into the top
   * - 12
     - The tiles' scan outputs freed for repair; the tree builder given
       LVT buffers alone
     - Every clock buffer LVT; final +16.9 and +2.4 ps; flat met in every
       mode and corner (+13.2 ps setup, +2.4 ps hold); flat skew 70.6 and
       64.6 ps
   * - 13
     - Release 1.2's spare clusters added in the detailed placement stage
     - The layout of the next sections

Run 13
------

The final stage of run 13 (``build/v2/flow/colugo_rsu/12_final.log``)::

    final, func slow: setup WNS 23.3 ps, hold WNS 8.2 ps
    final, func fast: setup WNS 199.8 ps, hold WNS 2.4 ps
    final: hold into the SRAMs at fast 8.1 ps over 1104 pins
    final: tile clock pins 260.1 to 269.5 ps (spread 9.3), clk registers 416.4 to 476.4 ps, SRAM clocks 404.4 to 416.3 ps (30.8 to 42.8 ps ahead of the mean register)
    final: SRAM clocks at fast 21.1 to 39.6 ps ahead of the mean register
    final: clock pin slew at typical at most 47.7 ps (u_bank3.u_sram/clk)

Clock wire by layer (``scripts/clock_wire.py`` on the final DEF)::

    clock wire: all   21345.3 um,      0.1 um over the tiles
    clock wire: PASS 0.0 um of clock M6 over the tiles (0.0 um allowed)
    clock wire: PASS 0.0 um of clock M7 over the tiles (0.0 um allowed)
    clock wire: PASS no clock wire above M5

Flat timing (``make flat-timing-routed``) and flat skew (``make
flat-skew``) on run 13 with release 1.2's tile::

    flat timing func SS: setup WNS 18.3 ps, TNS 0.0 ps, 0 failing (0 inside a tile, 0 across, 0 at the top)
    flat timing func FF: hold WNS 2.4 ps, TNS 0.0 ps, 0 failing (0 inside a tile, 0 across, 0 at the top)
    flat timing shift SS: setup WNS 443.8 ps, TNS 0.0 ps, 0 failing (0 inside a tile, 0 across, 0 at the top)
    flat timing shift FF: hold WNS 2.4 ps, TNS 0.0 ps, 0 failing (0 inside a tile, 0 across, 0 at the top)
    flat skew: PASS slow clk: 33712 sinks, 404.4 to 476.4 ps (u_bank0.u_sram/clk to u_bank2.g_fill[0].word_q[74]$_DFF_P_/CLK), skew 72.0 ps, limit 100 ps
    flat skew: PASS fast clk: 33712 sinks, 245.8 to 312.3 ps (u_bank0.u_sram/clk to u_bank2.g_fill[0].word_q[74]$_DFF_P_/CLK), skew 66.5 ps, limit 100 ps

Sign-off's slack, electrical and clock checks on run 13
-------------------------------------------------------

``make final-top gds-top`` in main's build folder gave run 13's final DEF
to the byte (MD5 ``0d9288191f424518c30cf5d3ddf4fd27``), and ``signoff run
signoff/colugo_rsu.toml --only slack,electrical,clocks`` read it::

    PASS  electrical   13 of 13 items passed, 792 s
    PASS  slack        36 of 36 items passed, 792 s
            note: timed by the project's Liberty views as given, not flat: rsu_tile
    PASS  clocks       16 of 16 items passed, 2039 s
    figures: period_ns=0.889 setup_slack_ns=0.035726 hold_slack_ns=0.002353

.. list-table:: Worst slack by sign-off against the flow's final stage (func, ps)
   :header-rows: 1

   * - Corner
     - Sign-off setup
     - Flow setup
     - Sign-off hold
     - Flow hold
   * - SS
     - +35.7
     - +23.3
     - +7.5
     - +8.2
   * - TT
     - +146.8
     - +151.9
     - +3.3
     - +3.6
   * - FF
     - +194.5
     - +199.8
     - +2.4
     - +2.4

Hold agrees within 0.7 ps at every corner. Setup differs by 12.4 ps at SS,
as in release 1.1 (+29.4 against +41.3 ps): sign-off extracts with the
open extractor and the flow with the layout tool's own, and sign-off's
extraction read into the flow's timer gave sign-off's figures within 0.4 ps
on release 1.1's top.

Against the releases
--------------------

Release 1.1's and 1.2's figures are from r16, r17 and r18. Run 13's come
from the flow's stage logs, the project's own checks named above and
``scripts/repair_breakdown.tcl``; sign-off was run on it for its slack,
electrical and clock checks only (above).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (r16)
     - Release 1.2 (r18)
     - r19 run 13
   * - Clock wire over the tiles on M6 / M7
     - 935.7 / 60.4 um
     - the same
     - 0 / 0 um
   * - Tile clock pins apart, SS
     - 11.5 ps
     - 11.5 ps
     - 9.3 ps
   * - Flat skew SS / FF
     - 78.0 / 51.3 ps
     - 78.0 / 51.3 ps
     - 72.0 / 66.5 ps
   * - Root buffer from the ``clk`` port
     - 66.7 um
     - 66.7 um
     - 2.2 um
   * - Top registers' clock at SS
     - 335.0 to 388.6 ps
     - the same
     - 416.4 to 476.4 ps
   * - Flow setup SS / hold FF
     - +29.4 / +8.3 ps
     - +29.4 / +8.3 ps
     - +23.3 / +2.4 ps
   * - Flat setup SS / hold FF
     - +27.4 / +8.0 ps
     - +12.8 / +8.1 ps
     - +18.3 / +2.4 ps
   * - Hold buffers (on operand port paths)
     - 6,505 (2,682)
     - 6,505 (2,682)
     - 4,108 (2,273)
   * - Operand port hold at FF, worst / median (top's own timing)
     - +19.3 / +25.0 ps
     - the same
     - +15.1 / +21.1 ps, of which 12 ps stand for flat timing's earlier reference
   * - Electrical-repair buffers
     - 13,226
     - 13,226
     - 13,563
   * - Clock tree buffers (all LVT)
     - 713
     - 713
     - 797 and 50 delay buffers
   * - Spares
     - none
     - 546, patched in
     - 546, placed with the design
   * - Routed top cells
     - 49,966
     - 50,520
     - 49,053

Cause and fix
-------------

The tile abstract blocks M1 to M5 and leaves the M6 stripes to the top's
east-west wires, so a clock tree built on straight-line estimates crosses
the tiles in the stripes, beside wires that the tile's extraction takes
for grounded metal. Held to M2 to M5, the same tree detoured round the
tiles and lost its balance (run 2). The tree is therefore built where its
wires can run: each gated tree inside its band or corridor, one tree per
corridor half, and a trunk of the flow's own along the middle channel,
with each region and tile pin brought to its aim by delay buffers.

Two flow faults came up on the way. The routed repair's clock edits and
reports timed without wires, because its extraction reached the timer
only through a parasitics file that the stage never wrote (runs 3 to 5).
And the input ports were padded at the tree and at global route on
estimates that put their registers' clock too late, then again by
flat timing's port reference being earlier than the top's own (runs 8 to 11).

Not done, or open
-----------------

- No whole sign-off of run 13; its RTL checks ran on the same RTL
  (``signoff run --only lock,design,bench,coverage,mutants``: every check
  passed, mutants 26 of 30 and 19 of 20 by the locked bench alone,
  survivors 1 and 26, the FP32 identity of an empty element, answered in
  tests/mutants/README.rst).
- No ``make record`` and no release run of release 2.0 were made in this
  record; runs/signoff.csv still holds release 1.2's figures.
- The SRAM clock lead is aimed against the mean register, not against the
  bank's own launching registers (review row 43).
- Operand port hold is within 5 ps of the margin for the median port by
  flat timing's reference only as an estimate (the top's own figure less
  12 ps); no per-port flat report was made.
