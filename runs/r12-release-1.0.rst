r12: release 1.0, both levels signed off at the release bars from a clean build
===============================================================================

``make signoff`` ran once, in one piece, on 2026-12-24 from 16:56 to
19:09 in a fresh clone of commit 633596b with an empty build folder, at
4 threads. It built the tile to GDS and its views (453 s), ran the tile's
whole ``signoff run --release`` (17:03 to 17:26) beside the top's layout
(17:03 to 17:22), and then the top's whole ``signoff run --release`` (from
17:26) beside the project's own checks, the power report and the hand-off
views.

The final DEFs of both levels have the MD5 sums of r10's (tile
fac7a39aa7a2..., top 0a9e8b79b52b...), so the layouts are r10's to the byte.
The GDS files were not compared byte for byte.

Before this run
---------------

- ``make signoff`` as written in r11 called ``signoff run --release
  --record``, which signoff refuses ("CI and releases compare figures with
  the record; write it in a run of your own"). Its first run from a clean
  clone of dee38ee stopped both levels' runs after 3 s and passed all of
  its own checks. Release runs now compare with the committed record, and
  ``make record`` writes it in runs of their own (commit d6bf2e9).
- The record was renewed on that build (a clone of dee38ee, the same
  layouts): the tile's whole ``signoff run --record`` gave SIGNOFF PASS (27
  checks) and replaced the figures of the top's bench with its own bench's
  and 8.51 mW with 16.645 mW; the top's ``--only power --record`` then
  counted each tile with that run's 16.65 mW, 239.39 mW against r10's
  106.2 mW, which counted no tile (commit 633596b).
- signoff/pending lost its last row, the top's ``levels``, since the tile's
  run now ends before the top's starts (commit f511bf3).

Sign-off
--------

Tile, ``signoff run -j 4 signoff/rsu_tile.toml --release``::

    PASS  slack        30 of 30 items passed
    PASS  ir           drop/VDD 0.377 % (at most 1), drop/VSS 0.45971 % (at most 1)
    PASS  mutants      2 of 2 items passed   (93.3% of 30, 70% of 20 in control)
    PASS  record       16 of 16 items passed
    SIGNOFF PASS rsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, ``signoff run -j 4 signoff/colugo_rsu.toml --release``::

    PASS  slack        36 of 36 items passed
    PASS  ir           drop/VDD 1.4457 % (at most 2), drop/VSS 1.2964 % (at most 2)
    PASS  drc          3 of 3 items passed (0 violations; 143,711 markers of the rules that stock blocks break too)
    PASS  mutants      2 of 2 items passed   (90% of 30, 90% of 20 in control)
    PASS  levels       rsu_tile build/signoff/rsu_tile/report.json says PASS
    PASS  goals        4 of 4 items passed   (die_area_um2 1.0187e+05)
    PASS  record       23 of 23 items passed
    SIGNOFF PASS colugo_rsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack, func, SS
     - +33.0 ps (link_l1_in[17] to u_l1.stage1_small[27])
     - +8.6 ps (u_sequencer.g_stage[19].slot_q to u_bank0.u_sram/wd_in[1])
   * - Hold slack, func, FF
     - +6.8 ps
     - +5.4 ps (u_result.g_hold[0].data_q[381] to g_hold[1].data_q[381]/SI, a scan hop)
   * - Static IR drop, VDD / VSS
     - 0.38% / 0.46% (limit 1.0%)
     - 1.45% / 1.30% (limit 2.0%)
   * - Power, workload, TT
     - 16.65 mW (its own full-rate bench)
     - 239.39 mW, each tile at 16.65 mW and each SRAM at about 8.28 mW
   * - Coverage, lines and branches
     - 100%, 97.4%
     - 100%, 99.0%
   * - Mutants, all and control
     - 93.3% (28 of 30), 70% (14 of 20)
     - 90% (27 of 30), 90% (18 of 20)
   * - DRC, router violations
     - 0, 0
     - 0, 0

The top's IR analysis (sign-off's ``ir`` check) draws 16.645 mW at each of
the eight tile instances and 8.274 to 8.293 mW at each SRAM (the SRAM's
Liberty and the 5 mW of ``power.macro_mw``), with the top's own cells at
their workload power, fed at the 192 VDD and 140 VSS bump feed points of
signoff/colugo_rsu.power.toml. The tile's drop and the top's add to at most
0.38% + 1.45% = 1.83% on VDD and 0.46% + 1.30% = 1.76% on VSS, within 3%.
The SRAM figures rest on its typical-only abstract and are estimates.

The top's sign-off power (239.39 mW) counts each tile with its own bench's
full-rate run, in which every tile works every cycle; the power report below
reads all levels in the top's workload, where the tiles draw 13.6 to 14.0 mW
each. Both are at TT.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, tile and top
     - PASS, 2 of 2 chains (1,501 flops) and 20 of 20 (1,773 or 1,774, and 65)
   * - Four-state reset, RTL and final netlists
     - PASS, no control output unknown in 400 cycles after reset
   * - Flat timing, func and shift at SS, TT and FF
     - PASS; setup +1.2 ps (func SS), hold +3.2 ps (func and shift FF)
   * - Flat clock skew
     - PASS, 73.2 ps at SS and 50.3 ps at FF (limit 100 ps); tile clock pins within 15.3 ps at FF
   * - SLVT share
     - PASS, 15.56% of 223,120 cells (limit 32%)
   * - Idle against full-load power
     - PASS, 2.16% at TT (3.265 against 151.389 mW of standard cells)
   * - Power report (``make power-report``)
     - TT full load: top's cells 40.19 mW, tiles 13.60 to 13.99 mW, SRAMs 25.36 mW (estimate);
       idle 2.16% of full load at TT, 5.84% at SS; VDD 252.49 mA at TT full load (estimate)
   * - Cell breakdown (``make cell-breakdown``)
     - as r10 and r11: 62,288 cells at the top, 15,785 of them hold buffers
   * - Hand-off views (``make handoff``)
     - built for both levels with their manifest

Where the margins come from
---------------------------

- Top setup, +8.6 ps at SS: the sequencer's slot register into the write
  data of SRAM bank 0, whose clock tap runs about 40 ps ahead of the
  registers to buy hold at the SRAM's inputs. Flat setup, +1.2 ps at SS:
  ``operand_desc[20]`` into ``u_staging.operand_ready_q``, the ready
  register whose next value reads the descriptor at the pins.
- Top hold, +5.4 ps at FF: a scan hop between two result-hold registers.
  Flat hold, +3.2 ps at FF: ``scan_in[0]`` into the first flop of tile 0's
  chain. The flow repairs hold with 5 ps of margin on placement estimates
  and 2 ps on extracted wires.
- Flat timing sees the checks at tile pins about 10 ps harder than the
  tile's views do, because the views are written without derates. The
  experiments below give what is tried next.

Experiments on the closure classes (not in the release)
-------------------------------------------------------

Each experiment laid out the top alone (``make backend-top`` with its own
``TOP_BUILD``) from the same synthesis and tile as the release build, at 4 threads. The figures are the flow's final report, ``make
cell-breakdown`` and ``make flat-timing-routed`` on their final databases,
and sign-off's ``--only slack,electrical,clocks`` where named. None of them
is in the released flow. They are kept on branches: E3 on
``experiment/leaf-restitch``, E4 on ``experiment/delay-cell-hold`` and E5 on
``experiment/restitch-delay-cells``.

- E1: each ``clk`` chain of the top is restitched inside itself after the
  clock tree, so that the flops under one leaf net follow each other. The
  leaves keep the order of their flops' mean position in the chain as it was
  stitched by location, and each chain keeps its flops, its first and its
  last flop, so its ends stay beside its head and its scan output. Hops
  between different leaf nets fell from 5,118 to 1,007. (r11's restitch
  dealt leaves out over the whole die, took chain ends far from their ports
  and grew setup repair by 3,800 cells.)
- E3: E1, and a planned repeater for each tile on the 120 nets that the top
  broadcasts to all eight tiles: one repeater in the free horizontal band
  nearest each tile pin, at the pin's column, chained away from the driver
  along the band.
- E4: hold repair with the kit's delay cells ``HB1xp67`` to ``HB4xp67``,
  which the flow's blanket bar on weak ``*xp*`` cells also kept out, freed
  only around the hold repairs after the tree and at global route.
- E5: E1 and E4 together.

.. list-table::
   :header-rows: 1

   * - Build
     - Cells
     - Cell area (um2)
     - Hold buffers, all (area um2)
     - Hold, scan inputs / input ports
     - Electrical repair
     - Flow final, setup SS / hold FF (ps)
     - Flat timing, setup SS / hold FF (ps)
   * - release (r12 = r10)
     - 62,288
     - 8,469.5
     - 15,785 (1,299.1)
     - 4,850 / 6,897
     - 17,309
     - +7.7 / +5.0
     - +1.2 / +3.2
   * - E1
     - 59,859
     - 8,301.2
     - 12,787 (1,041.9)
     - 610 / 8,361
     - 17,183
     - -19.1 / +7.4
     - not run
   * - E3
     - 57,274
     - 7,977.0
     - 9,520 (766.0)
     - 735 / 5,128
     - 17,287 and 560 repeaters
     - +4.1 / +4.1
     - -8.7 / +4.1
   * - E4
     - 59,825
     - 8,015.8
     - 13,436 (909.6)
     - 5,294 / 4,286
     - 17,119
     - +7.2 / +6.0
     - +1.0 / +6.0
   * - E5
     - 57,140
     - 7,911.4
     - 10,157 (716.8)
     - 629 / 5,507
     - 17,011
     - +5.6 / +7.3
     - -1.7 / +5.2

What they show:

- Scan hops (E1): the class is cut at its cause, 4,850 to 610 hold buffers
  on scan inputs, and scan shift passes on all 20 chains of E3. E1 alone
  ended at -19.1 ps in the flow's final report, on port paths into tile 7's
  scan inputs that its routed repair could not mend.
- Hold repair's cell (E4): with the delay cells, the hold class takes 30%
  less area (909.6 against 1,299.1 um2), and flat hold at FF rises from
  +3.2 to +6.0 ps. E4 is the only experiment that also passes flat timing.
- Planned repeaters (E3): they did not reduce the count. Repair still added
  about 18 buffers a net on the broadcast nets (2,168 electrical-repair
  buffers and 560 repeaters, against 2,743 before). The tiles block M1 to
  M6 and the only horizontal layers are M2, M4 and M6, so every east-west
  wire detours through the three bands between the rows and along the edges,
  and the repeater count follows that wire length. Removing the cause means
  freeing a horizontal layer over the tiles (the tile routing to M5), which
  is a floorplan change.
- Input ports: the locked limits give every input a minimum delay of 0 at
  the register nearest the mean clock arrival, so each port path has to
  make up the OCV on the branches that it does not share with that
  register, the 8 ps uncertainty and the register's hold time; in r10,
  ``operand_data[100]`` takes four BUFx4 in front of its port buffer for
  its two staging registers. The delay cells (E4) cut the class from 6,897
  to 4,286; the rest follows from the locked budget.
- Flat timing: E3 missed by -8.7 ps (``scan_in[15]`` into tile 7's scan
  input, +1.4 ps in sign-off's hierarchical slack) and E5 by -1.7 ps
  (``u_sequencer.carry_q[18]`` into tile 0 and three operand-port paths
  into the staging). The tile's timing views are written without derates,
  so the top's repair sees each check at a tile pin about 10 ps easier than
  flat timing does. The next step is to time the top's repairs against
  derated tile views (keeping the underated views for the tree's balance),
  or to mend the last paths by a scripted ECO, and then to release E5.

A new user's build of the views
-------------------------------

From a fresh clone of commit 255ea2f and an empty build folder, following
only the README, ``make THREADS=4 handoff`` built both levels and their
views in 29 minutes (19:23 to 19:52) and wrote a manifest of 22 files. Each
file's size and SHA-256 equal those of the release build's hand-off, except
the two GDS files: they have the same sizes and differ in 1,428 (tile) and
1,746 (top) bytes; the first of these are the library's time stamp, and the
others were not examined one by one. The README then gained a paragraph on
what the build needs in its environment (commit d89e0ea).

Not run
-------

- The experiments' whole sign-off runs: only E3 and E5 had sign-off's
  ``--only slack,electrical,clocks`` (both PASS, 36 of 36 slack items); E1
  and E4 had none.
- The restitch with delay cells is not released: its flat timing misses by
  1.7 ps.

.. image:: pictures/r12-top-routed.png
   :width: 500

.. image:: pictures/r12-tile-routed.png
   :width: 150
