r05: the tile routed, and its first whole sign-off run
======================================================

``make backend-tile`` took the placed tile through the clock tree, global
and detailed routing, fill, extraction, the GDS merge and the hand-off
views, and ``signoff run signoff/rsu_tile.toml`` ran on that layout on
2026-12-24 at 00:14 (layout of 00:10, RTL of commit 5a0c808, 4 threads).

The first back-end run on that RTL missed setup by 58.3 ps: its synthesis
already missed the clock by 74 ps by the synthesis tool's own estimate, and
the repair stopped early because, by its own pricing, more area did not
pay. The die was fixed by the floorplan with 1,600 um2 of free rows, so the
repair now runs at high effort with a higher price on the period. That met
setup at every stage for 2.5 points of utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS SS
     - Hold WNS FF
     - Overflow
     - Router markers
     - Cells
     - Utilization
   * - 23:44, default repair
     - final
     - -58.3 ps
     - +2.6 ps
     - 0
     - 0
     - 19,981
     -
   * - 23:47, high-effort repair
     - final
     - +5.7 ps
     - +6.7 ps
     - 0
     - 0
     - 20,177
     - 64.9%

The whole sign-off run of 00:14 gave SIGNOFF FAIL with these checks failing,
now listed in signoff/pending or answered:

::

    FAIL  mutants      all 73.333 % (at least 85), control 45 % (at least 70)
    FAIL  gatesim      rsu_spad_bank.sv:174: Assertion failed in colugo_rsu_tb.dut.u_bank0.bank_one_access
    FAIL  electrical   port_buffers: scan_out[0], scan_out[1] meet logic with no buffer or pad between
    ERROR record       runs/signoff.csv has no row for rsu_tile

Every other check passed, among them equivalence and the RTL comparison,
crossings, placement, grid, routing (0 markers), DRC, LVS, the parasitics,
slack and clocks, and these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +4.0 / +68.5 / +86.7 ps
   * - Hold slack, func, FF
     - +6.1 ps
   * - Clock latency SS, skew, clock-pin slew
     - 187.1 ps, 8.5 ps, 30.1 ps
   * - Static IR drop, VDD / VSS
     - 0.21% / 0.27% (limit 1.0%)
   * - Power, workload, TT
     - 8.34 mW
   * - Placed cells, utilization (taps counted)
     - 20,382, 65.8%

What followed: the tile's mutant and coverage checks ran only the ops and
workload runs, so the tile's design file now names all ten bench runs; each
gated scan output now drives its port through a buffer; the assertion
failure from a random start stays open (signoff/pending), because the top's
assertions are guarded only by the synchronized reset, which is itself random
until the reset has passed the synchronizer.

.. image:: pictures/r05-tile-routed.png
   :width: 171
