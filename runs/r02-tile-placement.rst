r02: tile placement at 889 ps
=============================

``make place-tile`` ran on 2026-12-23 at 23:03 on the RTL of 23:00, at 4
threads: floorplan, scan flop swap, power grid, global placement, scan stitch
by location and detailed placement. Timing is at SS with ideal clocks, scan
flops and clock gates in, 5% derates and 25 ps uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die and core
     - 39.474 x 119.880 um, core 37.314 x 117.720 um (436 rows)
   * - Utilization (cells over core)
     - 58.0% at the floorplan, 58.8% after placement
   * - Setup WNS and TNS
     - +37.9 ps, 0
   * - Cells (taps apart)
     - 18,075: 3,067 scan flops, 51 clock gates, 96 buffers
   * - Flavours
     - LVT 37.3%, RVT 53.9%, SLVT 8.8%
   * - Scan chains
     - 2 on clk, 1,533 and 1,534 flops

The 20 worst endpoints were node output registers driving link and
``beat_total`` pins (106 to 112 ps against the 150 ps that the 714 ps output
budget leaves), so the tile meets the target of -45 ps with margin::

    u_l2.out_result[28]   link_l3_out[28]   37.9
    u_l0.out_result[7]    link_l1_out[7]    40.5
    u_l4_lane1.out_result[29]  beat_total[29]  42.7

The worst register path was the node's FP alignment (+49 ps) and the worst
input path a link into the L4 node's first stage (+54 ps).

A later rebuild of the same stages on the RTL of 23:30 (after the flush
override moved into the L5 node) reported -22.0 ps on ``link_l4_in`` to
``u_l4_lane0.stage1_difference``: 473 ps of logic after the 390 ps input
budget, over the 450 ps that a tile input may feed. Synthesis results move
by some tens of ps between runs here, and the first node stage is the
tile's critical input path. It stays open for the clock-tree run.

Not run here: clock tree, hold repair, routing.

.. image:: pictures/r02-tile-placed.png
   :width: 200
