r08: the tile laid out again with its assertion reset pin
=========================================================

The tile's pipeline assertions fired in the top's gate-level runs, which
start from random state: the tile's reset comes two synchronizer stages and
one register after the pin, and the assertions were enabled by that reset
alone. The tile now takes the raw ``rst_n`` pin on ``reset_pin_n``, read
only by its assertions and listed as an unread input of the tile, as the
top's ring and bank checks already do (commit 93cb383). The port changes the
tile's LEF, so the tile was synthesized and laid out again.

``make backend-tile`` ran on 2026-12-24 from 03:15 to 03:21 at 4 threads, and
``signoff run -j 4 signoff/rsu_tile.toml`` from 03:22 to 03:48 on that layout,
with the bench of commit 51b2ae3 (the ops vectors gained two warps during the
run; the bench and gate-level runs used them both ways and passed).

::

    PASS  gatesim      20 of 20 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      all 83.333 % (at least 85), 25 of 30; control 55 % (at least 70), 11 of 20
    SIGNOFF OPEN rsu_tile (not signed off): 26 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 (02:20)
     - r08 (03:48)
   * - Setup slack, func, SS
     - +13.7 ps
     - +9.9 ps
   * - Hold slack, func, FF
     - +6.0 ps
     - +5.6 ps
   * - Clock latency SS, skew, slew at TT
     - 
     - 172.7 ps, 11.1 ps, 32.1 ps
   * - Cell area, utilization
     - 2,814 um2
     - 2,864 um2, 66.8%
   * - Cells after synthesis / placed
     - 17,702 / 
     - 17,489 / 20,798
   * - Static IR drop, VDD / VSS
     - 0.27%
     - 0.26% / 0.24% (limit 1.0%)
   * - Power, workload, TT
     - 8.31 mW
     - 8.44 mW
   * - Mutants, all / control
     - 24 / 11 caught
     - 25 / 11 caught

The new f32 cancellation warps in the ops run catch the survivor on
``u_round.exact_zero``. The other five in the ``all`` draw and nine in the
control draw change either the value of an empty element on a link output,
which no top port shows, or only clock activity: a stage gate stuck open
loads registers whose beat is leaving at the same edge, and a stall stops
the root gate. They stay in signoff/pending.

The tile's views were written again at 04:05 from constraints without
derates (commit 4cc3f86). The clock latency in the slow view did not move
(181.1 ps on the latest path), so the 25 ps that the top's registers trailed
the tile's flops in flat timing has another cause, which r09 takes up.

.. image:: pictures/r08-tile-routed.png
   :width: 150
