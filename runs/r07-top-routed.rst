r07: the top routed to GDS
==========================

``make backend-top`` took the placed top of r04 through the clock tree,
routing, fill, a repair on extracted wires and the GDS merge with the routed
tile, at 4 threads. Five runs (A to E) were made on 2026-12-24 between
00:14 and 02:20; the figures are those of run E, which used the routed
tile's views of 01:13 and the constraints whose reset bound starts at the
pin. The placed top is the synthesis of 23:53, so the RTL changes made
after it (the assertion guards, which synthesis leaves out) are not in this
layout.

.. list-table::
   :header-rows: 1

   * - Stage (run E)
     - Setup WNS SS
     - Hold WNS FF
     - Overflow
     - Router markers
     - Cells
     - Hold buffers
   * - tree, after repair
     - -0.4 ps
     - +5.8 ps
     -
     -
     - 50,068
     - 8,666
   * - global route, after repair
     - +7.7 ps
     - +7.5 ps
     - 0
     -
     - 57,901
     - 11,504
   * - final, after the routed repair
     - -2.2 ps
     - +5.1 ps
     - 0
     - 0
     - 57,919
     - 11,504

Other figures of run E: tile clock pins within 14.8 ps, SRAM clock pins 19
to 48 ps ahead of the mean register, SRAM input hold at FF +9.3 ps,
clock-pin slew at TT 35.6 ps, SLVT 16.5% of the top's cells, utilization
57.0% by the project's measure. The flat skew across both levels was 62.0
ps at SS and 43.5 ps at FF in run B (``make flat-skew``, limit 100 ps).

Run B's sign-off timing run (``--only slack,electrical,clocks``) failed only
on the reset pins: their input delay counted from the clock tree, so the
arrival alone passed the 889 ps bound that ignores clock latency::

    fail setup/func/SS: -0.08414 ns (at least 0), rst_n to u_core_reset_sync.u_sync.sync_stage1$_DFF_P_/D
    PASS  clocks       16 of 16 items passed
    figures: hold_slack_ns=0.004749 clock_latency_ns=0.424 clock_skew_ns=0.0412 port_skew_ns=0.0238

The constraints now give the reset pins an arrival of 0 on their own clock,
and the same sign-off run on run E passes all three groups::

    PASS  electrical   13 of 13 items passed, 335 s
    PASS  slack        36 of 36 items passed, 337 s
    PASS  clocks       16 of 16 items passed, 1295 s
    figures: period_ns=0.889 setup_slack_ns=0.014118 hold_slack_ns=0.004502

with clock skew 40.5 ps, port skew 25.2 ps and clock slew 34.3 ps. Run E's
flat skew is 68.6 ps at SS and 51.8 ps at FF. The one end that fails in the
flow's own timing of run E is tile 5's scan output to
``scan_out[11]`` on the west edge (-2.2 ps): 264 um of wire against the
445 ps budget of a scan port in the functional mode.

Open: 11,504 hold buffers, most of them on scan hops between flops that sit
on distant branches of an 11-level tree (stitching after the tree, by leaf
net, would remove most); the tile's timing model carries its derated late
latency, so the top's registers land about 25 ps after the tile's own when
timed flat; no whole sign-off run of the top yet, and the top must be
synthesized and laid out again from the current RTL before one.

.. image:: pictures/r07-top-routed.png
   :width: 500
