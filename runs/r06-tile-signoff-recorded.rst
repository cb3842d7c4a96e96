r06: the tile's sign-off run with recorded figures
==================================================

``signoff run signoff/rsu_tile.toml --record`` ran on 2026-12-24 from 01:48
to 02:20 on the routed tile of 01:12 (stitch with gated and buffered scan
outputs, hold repaired to 8 ps), the tile's design file naming all ten bench
runs, and the top's assertions guarded by the raw reset pins.

::

    PASS  gatesim      passes from seed1, seed2, seed3, ones (every run, both netlists)
    PASS  drc          ran 258 rules, 0 markers
    PASS  ir           0.271 % (at most 1)
    PASS  slack        30 of 30 items passed
    FAIL  mutants      all: 80 % (at least 85), 24 of 30; control: 55 % (at least 70), 11 of 20
    FAIL  record       nothing fails under the pending row rsu_tile:record: remove the row
    SIGNOFF FAIL rsu_tile (not signed off): 25 passed; failed: mutants, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (00:14)
     - r06 (02:20)
   * - Setup slack, SS
     - +4.0 ps
     - +13.7 ps
   * - Hold slack, FF
     - +6.1 ps
     - +6.0 ps
   * - Cell area
     - 2,822 um2
     - 2,814 um2
   * - Power, workload, TT
     - 8.34 mW
     - 8.31 mW
   * - gatesim
     - fail (assertion at 0 ns)
     - pass
   * - electrical
     - fail (scan_out ports unbuffered)
     - pass

The record row is removed now that runs/signoff.csv holds the tile's
figures. The mutant items stay in signoff/pending. Their survivors are
clock-gate enable terms stuck on, which only add clock activity because the
root gate stops the tile in a stall, and identity constants of inner nodes,
whose value an empty flag hides from every port. Catching the first kind
needs a check on gated clock activity, which no bench run has yet.
