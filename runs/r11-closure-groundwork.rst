r11: repeatability, the tile's own bench, and the top's hold buffers by cause
==============================================================================

These runs were made on 2026-12-24 from commits efa2583 to b325d8f. Build A
is ``make backend-tile place-top backend-top`` in an empty build folder of
commit 914a970; build B is ``make backend-tile`` in a second fresh clone. The
experiment build ran the top alone (``make backend-top`` with its own
``TOP_BUILD``) against build A's tile, with the restitch of commit 522be8a.
No whole sign-off run was made in r11, so the top's ``levels`` row stays in
signoff/pending and nothing here is signed off.

Repeatability
-------------

The tile's final DEF of build A, of build B and of the clean build of r10
have the same MD5 sum (fac7a39aa7a2...), with 20,104 cells each. Build A's
top repeats r10's to the cell (62,288, breakdown below). The tile of r08,
+9.9 ps against r10's +33.0 ps, came from a placement that two make runs wrote
at once; clean builds at 4 threads repeat exactly.

Area goal
---------

``signoff run --only lock,placement,goals`` (tile) and ``--only
lock,bench,placement,goals`` (top) on build A::

    rsu_tile:   PASS  goals  1 of 1 items passed    die_area_um2=4673.9
    colugo_rsu: PASS  goals  4 of 4 items passed    die_area_um2=1.0187e+05

Tile bench
----------

The single-tile bench is now the tile's own bench, with totals writes,
flush beats, an f32 corner window and a full-rate workload run. Check runs
(``--only bench,coverage,mutants`` and ``--only gatesim,power``)::

    coverage 100% lines, 97.4% branches
    mutants  28 of 30 all (93.3%), 14 of 20 control (70%)
    gatesim  18 of 18 runs pass on the synthesized and final netlists
    power    16.65 mW at TT over 84.5 to 2202.8 ns of the full-rate run

With the top's bench alone the draw was 25 of 30 and 11 of 20 (r08). The
eight survivors are clock-gate mutants that only clock a stage in a cycle
with no beat. A copy of the RTL with port 1 winning a shared totals lane made
the bench stop with ``ERROR tile 5 seed 3: result ... expected ...``.

The top's sign-off counts each tile with its own run's power, so the top's
next whole run draws 16.65 mW at each tile, against 8.51 mW from the top's
bench in r09 and nothing in r10, whose top run found no tile report. That
explains r10's 106.2 mW against r09's 175.4 mW; r10's top IR drop of 1.28% left
the tiles' current out.

Cells of the routed top by purpose
----------------------------------

``make cell-breakdown`` (scripts/cell_breakdown.tcl) on build A, which
equals r10, and on the experiment build::

    purpose                              build A (r10)          experiment
                                         cells   area um2     cells   area um2
    registers and gates from synthesis   9,802    3,615.8     9,802    3,614.8
    logic from synthesis                13,643    1,327.3    12,106    1,157.0
    clock tree                             721      125.5       721      125.4
    port buffers                         2,133      162.5     2,133      158.0
    electrical repair                   17,309    1,634.3    17,587    1,869.9
    setup repair                         2,855      301.8     6,679      737.6
    hold buffers                        15,785    1,299.1    12,524    1,031.7
    scan outputs                            40        3.2        40        3.2
    standard cells                      62,288    8,469.5    61,592    8,697.7

    hold buffers, chain ends on          build A   experiment
      scan input of a register             4,850          358
      data input of a register             5,171        5,791
      other logic                          4,948        5,624
      SRAM input                             510          751
      output port                            306            0
    hold buffers, chain starts at
      input port                           6,897        8,023
      register output                      4,891          388
      logic                                3,550        3,560
      tile output                            447          553

The scan hops were stitched by location before the tree, so neighbours often
sat on distant leaves of the tree and each hop took the skew between them in
hold buffers. Restitching after the tree, leaf by leaf, removed 93% of that
class. Scan shift of the experiment's final netlist passes on 20 of 20
chains (1,773 or 1,774 flops, ring chain 65). The restitch moves some shift
hops farther apart, and setup repair then added about 3,800 cells, so the
area rose by 228 um2 and the flow's final setup slack at SS fell from +7.7 to
+1.2 ps; hold into the SRAMs fell from +12.4 to +5.8 ps at FF.

The largest hold class starts at input ports (6,897 buffers): the ports have
a minimum input delay of 0 at the mean register arrival, and each operand
bit fans out to a register in every staging slot. A shared delay behind
each port buffer was tried on the experiment build and dropped: 4,368 shared
delay buffers still left 3,342 hold buffers at the loads, 813 more in all.

Electrical repair at placement builds 17,309 buffers. Most roots are
broadcasts to all eight tiles (``carry_in``, ``total_write_value``,
``beat_valid``), which take 25 to 38 buffers a net, and tile outputs (5,749
buffers), with 591 on ``scan_en``. A planned repeater structure along the
tile columns was not built in r11.

Power report
------------

``make power-report`` on build A (final netlists, the tile's and the top's
extracted wires, workload windows 566.3 to 2356.7 ns and 4544.6 to 6744.8 ns)::

    TT  full load  standard cells 151.390 mW, SRAMs 25.355 mW (estimate)
    TT  idle       standard cells   3.273 mW, ratio 2.16% (target 15%)
    SS  full load  standard cells 127.338 mW; idle 7.432 mW, ratio 5.84%
    TT  rails      252.49 mA at full load, 40.73 mA idle, SRAMs included (estimate)

The kit's extraction rules hold one corner, so SS uses the TT parasitics.

Sign-off slack of the experiment build (``--only slack,electrical,clocks``)::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.003485 ns, u_sequencer.g_stage[19].slot_q$_DFF_P_/QN
          to u_bank0.u_sram/wd_in[8]; 1 of 23515 endpoints miss

The build without the restitch passed setup by 8.6 ps (r10), so the restitch
was taken out of the flow again (commit 7b91897 and its successor). Before it
returns, its extra setup repair needs a cause, and the chain ends need to be
kept beside their ports and heads.

Not run
-------

No whole sign-off run of either level, no ``make signoff`` in one piece, no
``--release`` run.
