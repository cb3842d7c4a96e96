Runs
====

Each run that decided something has a record in this folder. The table gives
the stage it reached and its main figures. Setup and hold slack are at the
slow corner (SS, 0.63 V, 100 C) unless the record says otherwise, with the 5%
derates and the 25 ps setup uncertainty in.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
   * - `r01 <r01-first-synthesis.rst>`_
     - rsu_tile
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,323
     - 17,702
   * - `r01 <r01-first-synthesis.rst>`_
     - colugo_rsu (own cells)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,415
     - 26,625
   * - `r02 <r02-tile-placement.rst>`_
     - rsu_tile
     - detailed placement
     - +37.9
     - 0
     - not repaired
     - not routed
     - not routed
     - 2,584
     - 18,075
   * - `r03 <r03-bench-coverage-mutants.rst>`_
     - colugo_rsu
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r04 <r04-top-placement.rst>`_
     - colugo_rsu (flat with tiles)
     - detailed placement
     - -6.2 (top), -12.4 (flat)
     - -6.2 (top), -717.5 (flat)
     - not repaired
     - 113 (trial route)
     - not routed
     - 6,452 and 8 SRAMs, 8 tiles
     - 39,649
   * - `r05 <r05-tile-signoff.rst>`_
     - rsu_tile
     - routed, whole sign-off run
     - +4.0
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 2,822
     - 20,382
   * - `r06 <r06-tile-signoff-recorded.rst>`_
     - rsu_tile
     - routed, whole sign-off run, recorded
     - +13.7
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 2,814
     - 20,299
   * - `r07 <r07-top-routed.rst>`_
     - colugo_rsu
     - routed, GDS
     - -2.2
     - -2.2
     - +5.1 (FF)
     - 0
     - 0 (router)
     - 7,940 and 8 SRAMs, 8 tiles
     - 57,919
   * - `r08 <r08-tile-reset-pin.rst>`_
     - rsu_tile
     - routed, whole sign-off run
     - +9.9
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 2,864
     - 20,798
   * - `r09 <r09-top-final.rst>`_
     - colugo_rsu
     - routed, whole sign-off run
     - +14.6
     - 0
     - +5.5 (FF)
     - 0
     - 0
     - 8,825 and 8 SRAMs, 8 tiles
     - 63,519
   * - `r10 <r10-clean-build.rst>`_
     - rsu_tile
     - clean build, whole sign-off run
     - +33.0
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 2,814
     - 20,104
   * - `r10 <r10-clean-build.rst>`_
     - colugo_rsu
     - clean build, whole sign-off run
     - +8.6
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 8,470 and 8 SRAMs, 8 tiles
     - 62,288
   * - `r11 <r11-closure-groundwork.rst>`_
     - rsu_tile
     - two more clean builds to GDS, own bench
     - +16.5 (flow)
     - 0
     - +6.8 (FF, r10)
     - 0
     - 0
     - 2,814
     - 20,104
   * - `r11 <r11-closure-groundwork.rst>`_
     - colugo_rsu
     - experiment build to GDS, chains restitched by leaf (reverted, setup -3.5 ps in sign-off)
     - +1.2 (flow)
     - 0
     - +5.8 (FF, flow)
     - 0
     - n/a
     - 8,698 and 8 SRAMs, 8 tiles
     - 61,592
   * - `r12 <r12-release-1.0.rst>`_
     - rsu_tile
     - release 1.0, whole sign-off run with --release (SIGNOFF PASS)
     - +33.0
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 2,814
     - 20,104
   * - `r12 <r12-release-1.0.rst>`_
     - colugo_rsu
     - release 1.0, whole sign-off run with --release (SIGNOFF PASS)
     - +8.6
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 8,470 and 8 SRAMs, 8 tiles
     - 62,288
   * - `r12 <r12-release-1.0.rst>`_
     - colugo_rsu
     - experiment E5 to GDS: restitch inside chains, delay-cell hold (not released; flat setup -1.7 ps)
     - +5.6 (flow)
     - 0
     - +7.3 (FF, flow)
     - n/a
     - n/a
     - 7,911 and 8 SRAMs, 8 tiles
     - 57,140
   * - `r13 <r13-release-1.0.1.rst>`_
     - rsu_tile
     - release 1.0.1, whole sign-off run with --release (SIGNOFF PASS); layout as r12
     - +33.0
     - 0
     - +6.8 (FF)
     - 0
     - 0
     - 2,814
     - 20,104
   * - `r13 <r13-release-1.0.1.rst>`_
     - colugo_rsu
     - release 1.0.1, whole sign-off run with --release (SIGNOFF PASS); layout as r12
     - +8.6
     - 0
     - +5.4 (FF)
     - 0
     - 0
     - 8,470 and 8 SRAMs, 8 tiles
     - 62,288
   * - `r14 <r14-closure-settings.rst>`_
     - colugo_rsu
     - both closure settings on, to the final stage (not adopted; flat setup -1.4 ps)
     - +2.3 (flow)
     - 0
     - +7.3 (FF, flow)
     - n/a
     - n/a
     - 8,234 and 8 SRAMs, 8 tiles
     - 60,280
   * - `r15 <r15-release-1.1-layouts.rst>`_
     - rsu_tile
     - final, with the M6 stripes (sign-off PASS, 28 checks)
     - +12.5 (flow, stripes filled)
     - 0
     - +8.0 (FF, flow)
     - 3 tracks on 3 edges
     - 0
     - 2,825
     - 20,451
   * - `r15 <r15-release-1.1-layouts.rst>`_
     - colugo_rsu
     - run 6: SRAM gates, stripes, both closure settings, to the final stage
     - +29.4 (flow)
     - 0
     - +8.3 (FF, flow)
     - 0
     - 0
     - 7,363 and 8 SRAMs, 8 tiles
     - 49,966
   * - `r16 <r16-release-1.1.rst>`_
     - rsu_tile
     - release 1.1, whole sign-off run with --release (SIGNOFF PASS, 28 checks); layout as r15
     - +17.2
     - 0
     - +7.1 (FF)
     - 3 tracks on 3 edges
     - 0
     - 2,825
     - 20,451
   * - `r16 <r16-release-1.1.rst>`_
     - colugo_rsu
     - release 1.1, whole sign-off run with --release (SIGNOFF PASS, 30 checks); layout as r15's run 6
     - +41.3
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 7,363 and 8 SRAMs, 8 tiles
     - 49,966
   * - `r16 <r16-release-1.1.rst>`_
     - colugo_rsu
     - experiment: clock routed on M4 and M5 from the built tree, stopped after global route (not adopted)
     - -86.2 (flow)
     - -10,727
     - +1.6 (FF, flow)
     - 0
     - n/a
     - n/a
     - n/a
   * - `r16 <r16-release-1.1.rst>`_
     - colugo_rsu
     - experiment: hold repair of missed ends only at global route, to the final stage (not in 1.1)
     - +41.3 (flow)
     - 0
     - +8.6 (FF, flow)
     - 0
     - 0
     - 7,190 and 8 SRAMs, 8 tiles
     - 47,003
   * - `r16 <r16-release-1.1.rst>`_
     - colugo_rsu
     - experiment: as above, and port delay cells a size down after the tree, to the final stage (not adopted)
     - +45.6 (flow)
     - 0
     - +8.3 (FF, flow)
     - 0
     - 0
     - 7,248 and 8 SRAMs, 8 tiles
     - 48,156
   * - `r17 <r17-release-1.2-eco.rst>`_
     - rsu_tile
     - release 1.2: spares on release 1.1's routed tile, whole sign-off run for make record (SIGNOFF PASS, 28 checks)
     - +17.2
     - 0
     - +7.4 (FF)
     - n/a
     - 0
     - 2,849
     - 20,659
   * - `r17 <r17-release-1.2-eco.rst>`_
     - colugo_rsu
     - release 1.2: force term patched into release 1.1's routed top (one OR2 per SRAM enable) and spares, whole sign-off run for make record (SIGNOFF PASS, 30 checks)
     - +30.1
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 7,426 and 8 SRAMs, 8 tiles
     - 50,520
   * - `r17 <r17-release-1.2-eco.rst>`_
     - colugo_rsu
     - experiment: the eight enables' new cones copied into the routed top (17 gates), repaired (not adopted)
     - -121.4 (flow)
     - n/a
     - +8.3 (FF, flow)
     - n/a
     - 0
     - n/a
     - n/a
   * - `r18 <r18-release-1.2.rst>`_
     - rsu_tile
     - release 1.2 release run from a fresh clone of f3518fa, whole sign-off with --release (SIGNOFF PASS, 29 checks)
     - +17.2
     - 0
     - +7.4 (FF)
     - n/a
     - 0
     - 2,849
     - 20,659
   * - `r18 <r18-release-1.2.rst>`_
     - colugo_rsu
     - release 1.2 release run, whole sign-off with --release (SIGNOFF FAIL: 30 checks passed, mutants 25 of 30 against 26 by the locked bench alone)
     - +30.1
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 7,426 and 8 SRAMs, 8 tiles
     - 50,520
   * - `r19 <r19-release-2.0-layouts.rst>`_
     - colugo_rsu
     - experiment, run 2: release 1.1's tree with every clock net held to M2 to M5, global route (not adopted)
     - -358.7 (before repair), -312.7 (after)
     - n/a
     - -301.1 (FF, before repair)
     - 1
     - n/a
     - n/a
     - n/a
   * - `r19 <r19-release-2.0-layouts.rst>`_
     - colugo_rsu
     - run 8: clock tree in corridor regions under the M2 to M5 limit, final stage (flow figures)
     - +16.4
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - n/a
     - n/a
   * - `r19 <r19-release-2.0-layouts.rst>`_
     - colugo_rsu
     - run 13: release 2.0 layout with ports repaired on extracted wires and spares, final stage (flow figures; flat +18.3 / +2.4)
     - +23.3
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 7,444.5 and 8 SRAMs, 8 tiles
     - 49,053
   * - `r20 <r20-release-2.0.rst>`_
     - rsu_tile
     - release 2.0 sign-off run from a fresh clone of 961609f, whole sign-off with --release (SIGNOFF PASS, 29 checks)
     - +17.2
     - 0
     - +7.4 (FF)
     - n/a
     - 0
     - 2,849
     - 20,659
   * - `r20 <r20-release-2.0.rst>`_
     - colugo_rsu
     - release 2.0 sign-off run, whole sign-off with --release (SIGNOFF PASS, 30 checks)
     - +35.7
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 7,444 and 8 SRAMs, 8 tiles
     - 49,053
   * - `r21 <r21-scan-enable-timing.rst>`_
     - rsu_tile
     - release 2.1 sign-off run from a fresh clone of 9a51088, scan_en timed in shift, whole sign-off with --release (SIGNOFF PASS, 29 checks; scan_en +898.6 / +26.9)
     - +17.2
     - 0
     - +7.4 (FF)
     - n/a
     - 0
     - 2,849
     - 20,659
   * - `r21 <r21-scan-enable-timing.rst>`_
     - colugo_rsu
     - release 2.1 sign-off run, whole sign-off with --release (SIGNOFF PASS, 30 checks; scan_en flat +175.8 / +54.8)
     - +35.7
     - 0
     - +2.4 (FF)
     - 0
     - 0
     - 7,444 and 8 SRAMs, 8 tiles
     - 49,053
