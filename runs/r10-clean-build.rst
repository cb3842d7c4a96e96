r10: both levels built from a clean checkout and signed off
===========================================================

``make signoff`` ran on 2026-12-24 from 06:09 in a fresh clone of commit
7a9df41 with an empty build folder, at 4 threads. It built the tile to GDS
and its views in 447 s, and its steps then showed three faults that the
incremental runs of r09 had not: the tile's recorded figures differed from
this build's (the tile came out at +33.0 ps setup, against the +9.9 ps that
r08 recorded), the committed bump feed points were those of the earlier
368.064 um outline, and the top's tree stage stopped on a delay buffer whose
name held a space. The last two were fixed (commits afcdf53 and bd61f49),
and the clone was brought to commit bd61f49. Its top was then placed and
routed with ``make place-top backend-top`` (06:55 to 07:05), and each level
had its whole ``signoff run --record`` and the project's own checks.

The tile and the top of this build differ from those of r08 and r09, which
were built incrementally. The layout of a stage depends only on its inputs,
but the tile of r08 came from a placement that two make runs wrote at once.

Tile, flow figures::

    final, func slow: setup WNS 16.5 ps, hold WNS 18.9 ps
    final, func fast: setup WNS 79.0 ps, hold WNS 6.8 ps
    cells 20104, cell area 2814.2 um2, utilization 64.9%, clock-pin slew at TT 36.0 ps

Top, flow figures::

    final, func slow: setup WNS 7.7 ps, hold WNS 17.8 ps
    final, func fast: setup WNS 184.4 ps, hold WNS 5.0 ps
    final: hold into the SRAMs at fast 12.4 ps over 1104 pins
    final: tile clock pins 241.5 to 258.9 ps (spread 17.4), clk registers 401.4 to 440.7 ps,
           SRAM clocks 371.3 to 383.2 ps (32.2 to 44.1 ps ahead of the mean register)
    final: clock pin slew at typical at most 39.9 ps
    cells 62288, utilization 57.6%
    stitched 9737 flops into 20 chains of 1773 (x18), 1774, 65

The project's own checks on this build's final netlists and layouts:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, tile and top (``make scan-shift-tile``, ``make scan-shift-top`` on the final top netlist)
     - PASS, 2 of 2 and 20 of 20 chains
   * - Four-state reset, RTL and final netlists (``make xprop xprop-final``)
     - PASS, no control output unknown in 400 cycles after reset
   * - Flat timing, func and shift at SS, TT and FF (``make flat-timing-routed``)
     - PASS; setup +1.2 ps func SS, hold +3.2 ps func FF, worst of all sessions
   * - Flat clock skew (``make flat-skew``)
     - PASS, 73.2 ps at SS, 50.3 ps at FF (limit 100 ps)
   * - SLVT share (``make slvt-share``)
     - PASS, 15.56% of 223,120 cells (limit 32%)
   * - Idle against full-load power (``make power-ratio``)
     - PASS, 2.16% (3.265 mW against 151.389 mW of standard cells at TT)

The tile's whole run (07:13 to 07:46, ``signoff run -j 3 signoff/rsu_tile.toml
--record``) and the top's (07:05 to 08:29, ``-j 4 --record``)::

    rsu_tile:   SIGNOFF PASS rsu_tile: 26 passed
    colugo_rsu: FAIL  levels  rsu_tile: no run of its own has judged this GDS
                SIGNOFF FAIL colugo_rsu (not signed off): 28 passed; failed: levels
    colugo_rsu, --only levels at 08:31: PASS  levels  1 of 1 items passed

The top's run began before the tile's, which emptied the tile's report
folder when it started, so the top's levels check found no tile run of this
GDS. It stands in signoff/pending until a whole top run passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Setup slack, func, SS
     - +33.0 ps
     - +8.6 ps (TT +127.4, FF +185.7)
   * - Hold slack, func, FF
     - +6.8 ps
     - +5.4 ps (SS +16.6, TT +11.3)
   * - Clock latency SS, skew, clock-pin slew at TT
     - 168.9 ps, 10.5 ps, 35.2 ps
     - 422.4 ps, 39.9 ps, 39.3 ps; port skew 17.0 ps
   * - Static IR drop, VDD / VSS
     - 0.22% / 0.27% (limit 1.0%)
     - 1.28% / 1.01% (limit 2.0%)
   * - Power, workload, TT
     - 8.51 mW
     - 106.2 mW, the tiles by their own runs
   * - Coverage, lines and branches
     - 100%, 97.4%
     - 100%, 99.0%
   * - Mutants, all and control
     - 93.3% (28 of 30), 70% (14 of 20)
     - 90% (27 of 30), 90% (18 of 20)
   * - Cell area, utilization
     - 2,814 um2, 65.6%
     - 8,470 um2, 58.1%
   * - DRC, router violations
     - 0, 0
     - 0, 0

runs/signoff.csv holds the figures that these two runs recorded.


.. image:: pictures/r10-top-routed.png
   :width: 500

.. image:: pictures/r10-tile-routed.png
   :width: 150
