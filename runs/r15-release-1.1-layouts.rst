r15: layouts of release 1.1
===========================

This run record covers the layouts that release 1.1 is built from: the SRAM
clock gates, the tile's M6 stripes and the top's use of them, the operand
slot gates on an earlier tap, a bound on the scan enable in repair, and the
two closure settings of r14 with a new restitch. Every run below used 4
threads on 2026-12-25, from the same top synthesis (commit 94211b7 onwards,
23,642 cells) and the same top placement. Release 1.0.1 (r13) is the
baseline. Nothing here is signed off as a whole: sign-off's slack,
electrical and clock checks of the top and a full sign-off of the tile were
run on the builds named below, and ``make signoff`` was not.

SRAM clock gates
----------------

Each bank gates its SRAM clock with an ``ICGx5`` behind a registered enable
(doc/plan.rst, "SRAM clock gates"). ``tests/unit/spad`` passed on the RTL:
every directed case reached its situation at all eight banks, the locked
workload passed with both checks bound in (2,519 idle cycles checked, no
SRAM edge), and each of five bad enables fired its assertion. The locked
bench passed in sign-off (bench 14 of 14, with an extra bench that was later
taken out, see below).

The flow takes each gate off ``clk`` before the tree, sets it beside its
SRAM's clock pin, hangs it on the tree net that gives the pin its 40 ps lead
and sizes it among the ``ICG`` cells. The first top run hung the gates and
the operand slot gates on tree nets that also fed a tile clock pin, whose
arrival the extra load moved by 45 ps (tile pins 240 to 287 ps at SS), and
hold repair then ran out of buffers (RSZ-0508). Those nets are now left out.

Power at TT from the testbench's workload on the routed run-4 build
(``make power-report``; SRAM figures rest on the SRAM model):

.. list-table::
   :header-rows: 1

   * - Window
     - r13 std cells
     - r13 SRAMs
     - r15 std cells
     - r15 SRAMs
   * - Full load
     - 151.390 mW
     - 25.355 mW
     - 150.535 mW
     - 25.350 mW
   * - Idle
     - 3.273 mW
     - 25.238 mW
     - 2.724 mW
     - 1.031 mW

The unit's idle power falls from 28.511 to 3.755 mW. The standard-cell idle
share is 1.8% of full load (r13 2.2%).

The tile's stripes
------------------

The tile was laid out again with 21 routing blockages of 40 M6 tracks between
its strap pairs. It routed with no violation, and its M6 wire fell from
3,078 um (r13) to 1,796 um, none of it in a stripe. Its extraction fills the
840 stripe tracks with grounded M6 (+1 ps of setup against no fill in a
probe on the first tile run). The tile picture shows the stripes as dark
bands between the straps.

.. image:: pictures/r15-tile-routed.png
   :width: 150

.. list-table:: Tile, flow's final stage
   :header-rows: 1

   * - Figure
     - r13
     - r15
   * - Cells / cell area (um2)
     - 20,104 / 2,814.2
     - 20,451 / 2,825.4
   * - M6 wire (um)
     - 3,078
     - 1,796
   * - Global route overflow after repair
     - 0
     - 3 tracks on 3 edges
   * - Setup SS / hold FF (ps)
     - +16.5 / +6.8
     - +12.5 / +8.0

The top's floorplan steps its rows by 10.8 um, so the row pitch is 129.6 um
and the middle channel 9.72 um, and its M6 straps moved onto the tiles'
pairs. ``make stripe-check-top`` passes on it and fails on release 1.0.1's
floorplan (every tile 1.08 or 2.16 um off) and on a copy with one tile moved
by 2.16 um. The top's router put 52,338 um of M6 over the tiles, on 1,809
nets, and the top's total wire fell from 807 to 704 mm (run 5). The clock
tree was not kept out of the stripes: 936 um of clock M6 crosses the tiles.

Scan enable
-----------

Flat timing of run 3 missed shift setup at SS by 895 ps (227 endpoints) and
sign-off by 307 ps: slew repair alone had built a chain of 60 buffers from
``scan_en`` that took 3 ns, because the flow left the enable out of repair.

::

   2000.00 2409.26 ^ input external delay
      5.05 2414.31 ^ scan_en (in)
     35.02 2449.33 ^ load_slew301/Y (BUFx3_ASAP7_75t_R)
     ...
      7.00 6020.53 ^ u_tile0/g_stage_gate[9].u_gate.u_icg/SE (ICGx8DC_ASAP7_75t_R)
   -895.44   slack (VIOLATED)

Repair now bounds the enable from its port by a maximum delay (1.4 ns in the
tile, 1.9 ns at the top, the functional input delay included). Shift setup
in flat timing went to +384 ps (run 4) and +456 ps (run 6).

Port hold
---------

On the r13 layout at FF the operand ports' minimum input delay counts from a
staging register near the mean clock arrival. The timer takes that
register's latency early and the port register's late, with no pessimism
removed on the 200 ps that they share, which alone asks 26 ps, and the port
registers sat 37 ps after it. The two operand slot gates, which clock every
operand port register, now hang on a tap about 35 ps earlier at SS (33.6 and
39.3 ps in run 4). At global route that took the hold buffers behind input
ports from 6,686 to 5,709 and all hold buffers from 15,395 to 14,729, against
the same build without it. The ports are still repaired well past their
need: on the final layouts, read in the flow at FF, the worst hold slack from
an operand port is +19.9 ps in r13 (``g_slot[0].data_q[55]``) and +19.3 ps
in run 6 (``g_slot[1].data_q[1009]``), with ``operand_data[5]`` at +36.9 and
+25.5 ps. Run 6's hold buffers went in after the tree (2,725) and at
global route (3,579), on estimated wires. Why the ports end so far past
their need is open.

Run 6's final DEFs have the MD5 sums 05cdbc09ae65... (tile) and
3be817047839... (top), and the build of ``make record`` on main gave the
same.

Closure settings
----------------

The restitch now walks each chain's leaves in a short tour of their
positions and ends each chain beside its scan output (flow/top/scan_restitch.tcl).
At global route it took the hold buffers on scan inputs from 5,043 to 895 and
the scan-hop wire from 35,466 to 26,904 um, and lowered electrical repair.
Run 5 has the restitch, run 6 the restitch and the delay cells. Both
settings are now on by default, since run 6 met flat timing with margin,
passed sign-off's slack and electrical checks and shifted all 20 chains
(``make scan-shift-top`` on its final netlists).

.. list-table:: Top, final stage
   :header-rows: 1

   * - Figure
     - r13
     - run 4
     - run 5
     - run 6
   * - Cells (no fill, taps or decaps)
     - 62,288
     - 58,254
     - 51,439
     - 49,966
   * - Cell area (um2)
     - 8,469.5
     - 8,250.4
     - 7,603.1
     - 7,363.2
   * - Hold buffers (um2)
     - 15,785 (1,299.1)
     - 13,153 (1,085.1)
     - 8,146 (695.9)
     - 6,505 (440.6)
   * - Of them from input ports / on scan inputs
     - 6,897 / 4,850
     - 5,389 / 5,255
     - 4,434 / 921
     - 2,677 / 884
   * - Electrical repair
     - 17,309
     - 15,412
     - 13,221
     - 13,226
   * - Setup repair
     - 2,855
     - 3,514
     - 4,284
     - 4,450
   * - Wire (mm)
     - 807
     - 724
     - 704
     - 698
   * - Flow final setup SS / hold FF (ps)
     - +7.7 / +5.0
     - +16.6 / +7.1
     - +25.4 / +8.5
     - +29.4 / +8.3
   * - SRAM lead SS / FF (ps), SRAM hold FF
     - 32.2 to 44.1 / not read, +12.4
     - 30.3 to 40.0 / 16.3 to 22.7, +10.8
     - 28.3 to 41.0 / 17.6 to 23.4, +13.8
     - 29.1 to 40.9 / 17.9 to 23.7, +15.2
   * - Flat setup / hold (ps)
     - +1.2 / +3.2
     - +2.4 / +7.1
     - +25.4 / +8.0
     - +27.4 / +8.0

.. image:: pictures/r15-top-routed.png
   :width: 500

Run 6's routed top. The light blue east-west M6 wires cross the tiles in the
stripes.

Run 4 is the SRAM gates, stripes, slot tap and scan-enable bound, with the
routed repair keeping 15 ps of setup. Its flat setup (+2.4 ps) was set by
``operand_desc[14]`` to ``u_staging.operand_ready_q``, whose clock arrives
65 ps before the flat reference. In run 6 the same path sets flat setup at
+27.4 ps (``operand_desc[18]``), and flat hold is set inside tile 6
(``u_x0_line.g_stage[11].value[0]`` to ``u_pair_line.g_stage[12].value[1]``,
+8.05 ps at FF).

Sign-off's slack, electrical and clock checks of the top passed on run 4
and on run 6 (slack 36 of 36, electrical 13 of 13, clocks 16 of 16), and the
tile's full sign-off passed (SIGNOFF PASS, 28 checks) on its r15 layout.

Hand-off
--------

The delivered abstracts now open each pin by the spacing that the kit asks
beside the obstruction next to it, wide-metal spacing included, and the LEF
check fails where that spacing is short. On release 1.0.1's abstracts it
fails every pin shape (2,180 top M5, 63 top M4, and all 683 of the tile's),
mostly at the pin's inner end, where the obstruction beyond is wide, and
beside the long sides of 513 top M5 and 24 top M4 pins. ``make handoff``
passed on run 6's layouts (28 files in the manifest) after its manifest rule
was taken to the tile abstract that the top now reads, and ``make
handoff-bad`` failed every check on its bad input. From the hand-off log::

    colugo_rsu M5: 0 of 2180 pin shapes closer to an obstruction than the kit's spacing; nearest obstruction 0.025 um, nearest wide obstruction 0.072 um
    rsu_tile func SS: clk 823.2 ps within clk at 889.0 ps (margin 65.8 ps)
    colugo_rsu func SS: clk 834.6 ps within clk at 889.0 ps (margin 54.4 ps)

make record
-----------

``make record`` ran on main's build of the adopted settings (the same final
DEFs as run 6) from 05:11. The tile gave SIGNOFF PASS (27 checks) and its
figures went into runs/signoff.csv. The top passed every check it reached
(clocks 16 of 16, slack 36 of 36, ir, gatesim, lvs and the rest) but failed
routing::

    FAIL  routing      5 of 8 items passed, 4944 s
            fail rules/Short/M6: 4372 in .../routing/violations.txt: _01267_ and inst:u_tile0 at 53.190 200.080 um, ...

Sign-off read the tile through its flow abstract, which blocks all of M6, so
every top wire in a stripe was a short with the tile. With the abstract
that the top was laid out on (stripes and pins open) named in the top's
sign-off configuration, ``--only routing,macros`` passed on the same layout
(routing 6 of 6, macros 11 of 11). The top's record was stopped there and
made again in r16, where it passed (29 checks).

What failed or went unchecked
-----------------------------

- An extra sign-off bench with the SRAM clock checks bound in stopped the
  mutant check: mutants build on the flattened RTL, where the checks'
  hierarchical names do not exist. It was replaced by a variant of the idle
  check bound only to the top's ports and the SRAM models, with which the
  mutant check caught 27 of 30 (19 of 20 in control); the mutant that
  inverts bank 0's gate test enable, which survives the locked bench alone
  (26 of 30), is caught. Survivors: two in the FP32 format compare, a tile
  stage gate's test enable inverted, and a tile stage gate enable stuck at
  1. A release counts the locked bench alone (26 of 30, at the bar).
- A flow estimate of the gap between flat timing's mean clock arrival and the
  top's own was tried and dropped, because it gave the wrong sign against
  flat timing. Flat timing and sign-off also extract the top differently:
  one capture clock read 11 ps apart.
- The clock tree is not kept out of the stripes.
- ``make signoff`` was not run on these layouts here. It ran in r16, the
  release 1.1 build, which repeats them to the byte.
