r09: the top laid out again from the frozen RTL and signed off
==============================================================

The top was synthesized, placed and routed again from the RTL of commit
93cb383 (the tile with ``reset_pin_n``), against the routed tile of r08, in
three runs on 2026-12-24 at 4 threads. Each of the first two was stopped by
a fault that it showed, and the third went to the whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
     - What it showed
     - Fix
   * - a
     - 03:42 to 03:59
     - Placed at -21.9 ps: the tiles' scan outputs into the west-edge scan
       ports were timed in func, because the tile's model does not show
       their scan_en gate. Routed: the eight tile clock pins 26.1 ps apart
       (12.1 ps on the tree's estimates), SRAM taps -15.2 to 48.5 ps ahead
       of the registers. Sign-off: reserved descriptor inputs and the ring
       crossings unlisted, tile scan inputs rewired against the RTL.
     - Case analysis on the tiles' scan outputs in func; the top's chains
       balanced and stitched after each tile chain; the tile pins and SRAM
       taps evened out again on extracted wires; the allow and crossing
       entries.
   * - b
     - 04:22 to 04:53
     - Global route left two horizontal edges of the south band over the
       5% reserve. Sign-off: a net named like the scan_out port beside the
       port (drivers that can fight), and 11,679 n-wells cut off their taps
       where the routed edits had taken fillers out.
     - No reserve on the horizontal layers; the tile pin gets a net of its
       own; the rows are filled again after the routed edits.
   * - c
     - 05:03 to 05:22
     - Final layout, below.
     -

Run c, flow figures (``build/colugo_rsu/reports/summary.txt`` and the final
stage's log)::

    final, func slow: setup WNS 7.8 ps, hold WNS 16.3 ps
    final, func fast: setup WNS 174.1 ps, hold WNS 5.1 ps
    final: hold into the SRAMs at fast 9.3 ps over 1104 pins
    final: tile clock pins 255.2 to 265.2 ps (spread 9.9), clk registers 407.0 to 481.5 ps,
           SRAM clocks 383.5 to 419.5 ps (6.2 to 42.3 ps ahead of the mean register)
    final: clock pin slew at typical at most 39.0 ps
    cells 63519, utilization 58.0%
    stitched 9737 flops into 20 chains of 1773 (x18), 1774, 65

The project's own checks on run c's final netlists and layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, final top netlist with the routed tile (``make scan-shift-top``)
     - PASS, 20 of 20 chains; 19 clk chains of 1,773 or 1,774 flops, ring chain of 65
   * - Four-state reset, final netlists (``make xprop-final``)
     - PASS, no control output unknown in 400 cycles after reset
   * - Flat timing, six sessions (``make flat-timing-routed``)
     - FAIL by 1.3 ps on one path in func at SS, below; every other session
       meets setup and hold (hold 16.3 ps SS, 9.7 ps TT, 5.1 ps FF)
   * - Flat clock skew (``make flat-skew``)
     - PASS, 98.0 ps at SS, 83.5 ps at FF (limit 100 ps)
   * - SLVT share (``make slvt-share``)
     - PASS, 14.00% of 229,903 cells (limit 32%)
   * - Idle against full-load power (``make power-ratio``)
     - PASS, 2.22% (3.384 mW against 152.606 mW of standard cells at TT)

The one flat miss is an operand input into ``u_staging.operand_ready_q``::

    Startpoint: operand_desc[13] (input port clocked by clk)
    Endpoint: u_staging.operand_ready_q$_DFF_P_
     455.94  455.94   clock network delay (propagated)
     355.00  810.94 v input external delay
     389.94 1278.94   clock network delay (propagated)
              -1.30   slack (VIOLATED)

The port budget counts from the mean clock arrival over every register that
the timer sees. Flat, that mean takes in the 24,016 tile flops and comes to
455.9 ps, while sign-off and the layout's own timing see the tiles as models
and take the mean over the top's registers. The endpoint is clocked 66 ps
before the flat mean, so the budget that is left for it is 1.3 ps short.
Register-to-register paths, inside the tiles and across their boundaries,
meet setup and hold in every session.

The flat skew of 98.0 ps runs from the early SRAM tap of bank 6 (383.5 ps) to
the latest top register (481.5 ps). The top's own registers spread over
74.5 ps once extracted, against 36 ps on the tree's estimates; the tile
clock pins and the taps are evened out again on extracted wires, but the
register tree is not. The layout tool's own repair of a routed tree was
tried on run b's routed database with a 40 ps skew bound, and took back its
only round, since that round lost setup.

The whole ``signoff run -j 4 signoff/colugo_rsu.toml --record`` ran on run c
from 05:24 to 07:10::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      all 90 % (at least 85), 27 of 30; control 90 % (at least 70), 18 of 20
    PASS  drc          3 of 3 items passed
    OPEN  levels       rsu_tile: build/signoff/rsu_tile/report.json says OPEN
    SIGNOFF OPEN colugo_rsu (not signed off): 28 passed; open: levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Run c
   * - Setup slack, func, SS / TT / FF
     - +14.6 / +118.0 / +172.8 ps
   * - Hold slack, func, SS / TT / FF
     - +17.0 / +9.8 / +5.5 ps
   * - Clock latency SS, skew, port skew, clock-pin slew at TT
     - 430 ps, 72.9 ps, 25.2 ps (limit 44.5), 37.8 ps
   * - Static IR drop, VDD / VSS
     - 1.44% / 1.11% (limit 2.0%)
   * - Power, workload, TT
     - 175.4 mW with the tiles and SRAMs
   * - Cells after synthesis, placed, all levels after synthesis
     - 23,699, 63,519, 163,581
   * - Coverage, lines and branches
     - 100%, 99.0%
   * - DRC, router violations
     - 0, 0

The only open item was the tile's level: the top's run found the tile's
report with the OPEN verdict of r08. The tile's whole run with the
single-tile bench, made beside it, ended in SIGNOFF PASS at 07:00. The IR
run used the bump feed points of the earlier 368.064 um outline, which were
regenerated for the frozen outline afterwards (commit bd61f49). Run c was
built incrementally, with the stitch and the routed stage changed between
runs, so the release figures come from the clean build of r10.

.. image:: pictures/r09-top-routed.png
   :width: 500
