r21: scan enable timed in shift, release 2.1
=============================================

Release 2.0's ``shift`` constraints held ``scan_en`` at 1 by case analysis
on every load except the clock gates' test enables. A pin held at a
constant is no timing endpoint, so the 3,002 scan flops' enables and the
two scan output gates of each tile, and the 9,753 scan flops' enables, the
20 scan output gates and the reset synchronizers' gating of the top, were
timed in neither mode (``func`` holds the port at 0). The only bound on
them was the maximum delay that the flow sets from the port inside its
repair sessions (1.4 ns in the tile, 1.9 ns at the top), which neither
sign-off, flat timing nor the delivered constraints and views carry.

Fix
---

Both ``shift`` constraint files now hold nothing at ``scan_en``, so it has
the 5 ns cycle less its 2.0 ns input delay to every load, and each scan
flop is timed from its data and its scan input. Timed against ``clk``
alone, the top then failed 106 ends in the flow's shift report, by up to
-3,869.4 ps at SS: ``scan_en`` also reaches chain 19 and the ring's
registers, and those paths fell under the crossings' bound of one core
period::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: scan_out[19] (output port clocked by ring_clk)
    Path Group: path delay
                        889.0  889.0   max_delay
                     -2000.0 -1111.0   output external delay
                             -3869.4   slack (VIOLATED)

Two ways of timing those paths failed sign-off's rules in an early run
of the top (``signoff run --early`` on the synthesized netlist):

* ``scan_en`` given against ``ring_clk`` as well (``-add_delay``), each
  domain's loads timed against their own clock, and the shift cycle as the
  bound between the clocks: ``fail limits/shift: set_max_delay: 5 (at most
  0.889)``, because the specification's longest maximum delay is one core
  period.
* The same with the pairs between the clocks as false paths:
  ``fail crossings/shift: clk to ring_clk: no bound on the paths to
  u_ring_node.frame_address[0]$_DFFE_PP_/D ... and 38 more; ring_clk to
  clk: no bound on the paths to east_reset_q$_SDFF_PP0_/D ... and 100
  more``, because sign-off keeps a bound on every path between unrelated
  clocks.

Against ``clk`` alone, a 2.0 ns input delay cannot meet the crossings'
bound of 889 ps. The fix uses what a tester does in shift: it runs both
clocks in phase. The ``shift`` constraints of the top create ``ring_clk``
as a generated copy of ``clk`` (``-divide_by 1``, on the ``ring_clk``
port), and the crossings' bound and hold exception from ``clk`` to
``ring_clk`` now start at ``clk``'s registers (``-from [all_registers
-clock clk]``), so
that ``scan_en`` keeps its setup and hold checks into the ring's registers
and chain 19. The early run then passed ``exceptions``, ``constrained`` and
``sdc``, and ``signoff run --only crossings`` passed at both levels once
the two reset crossings listed ``shift`` as well as ``func``: with no case
analysis on the scan flops' enables, sign-off's crossing search sees the
reset pins' synchronizers in ``shift`` too. The specification's ``shift``
mode now asks for both clocks in phase.

The top's worst ``scan_en`` path is then ``scan_out[19]``, +180.8 ps at SS
in the flow's shift report (ring uncertainty of 120 ps, ring clock 408 ps
ahead of the mean ``clk`` register), where r20's worst shift setup was
+455 ps. The timer warns that the generated clock has no path from
``clk``'s network (``STA-1062``), and so takes ``ring_clk``'s edges at its
own port, in phase with ``clk``'s at its port, which is what the
constraint means.

.. image:: pictures/r19-top-routed.png
   :width: 400

The layouts are not changed (the picture is r19's routed top, which is
release 2.1's too). ``make backend-tile eco-tile place-top
backend-top`` on this machine gave release 2.0's final DEFs to the byte
(tile ``a9830e2fc6fff203d4bdb7d490667166``, top
``0d9288191f424518c30cf5d3ddf4fd27``), before and after the change.

One flow change was tried and taken back: with ``scan_en``'s hold no
longer left out of repair (``flow/corners.tcl``), the tile's back end gave
a different routed tile (final DEF ``5f2157f1bfc0ae829f6e7723e41ca66d``
against release 1.1's ``05cdbc09ae657de29f6fb13f03170009``), which the
spare stage refuses, because release 1.2's tile is release 1.1's routed
tile with spares. Repair keeps leaving that hold out, and shift timing,
sign-off and the checks below cover it.

Check
-----

``scripts/scan_enable.tcl`` follows ``scan_en`` through buffers,
inverters and hierarchy to every load and reads each load's setup and hold
slack: a scan flop's or clock gate's at its check, any other load's by a
path search from the port. In ``func`` every load must be untimed, and in
``shift`` every load must be timed and met. ``make scan-enable-tile`` and
``make scan-enable-top`` run it in six sessions each (the top on the
tile's timing model), and flat timing runs it across the hierarchy. On two
bad inputs at SS (``make scan-enable-tile-bad``) it fails::

    scan-enable-tile-bad: held: scan enable shift SS: FAIL, 3002 of 3054 loads untimed for setup and 3002 for hold
    scan-enable-tile-bad: slow: scan enable shift SS: FAIL, setup -2758.8 ps at scan_out_gate_1/B

The first holds the scan flops' enables at 1, as release 2.0's constraints
did; the second slows the enable's first buffer by 3.5 ns.

Worst ``scan_en`` paths on release 2.0's layouts (ps; every load timed in
``shift``, none in ``func``, where the port is held at 0):

.. list-table::
   :header-rows: 1
   :widths: 30 10 15 15 30

   * - Level
     - Corner
     - Setup
     - Hold
     - Loads
   * - Tile alone
     - SS
     - +898.6
     - +55.5
     - 3,054 (3,002 scan flops, 50 clock gates, 2 gates)
   * -
     - TT
     - +921.7
     - +37.5
     -
   * -
     - FF
     - +934.2
     - +26.9
     -
   * - Top on the tile's model
     - SS
     - +189.8
     - +87.5
     - 9,856 (9,753, 73, 30 others, the 8 tile pins among them)
   * -
     - TT
     - +349.6
     - +71.1
     -
   * -
     - FF
     - +437.0
     - +59.1
     -
   * - Flat, both levels
     - SS
     - +175.8
     - +90.3
     - 34,280 (33,769, 473, 38)
   * -
     - TT
     - +343.9
     - +68.1
     -
   * -
     - FF
     - +437.8
     - +54.8
     -

The tile's worst setup and hold are on its paths from ``scan_en`` through
a scan output gate to ``scan_out``, which have the 2.0 ns output delay to
meet as well; its scan flops have +2,409.0 ps of setup and +88.3 ps of hold
at SS. At the top the worst setup is ``scan_out[19]``, which is timed against
``ring_clk``, and the worst hold a bank register's enable at FF. Flat
at SS, every scan flop and clock gate has at least +1,916.3 ps, so
``scan_en`` could settle 1.1 ns before the next ``clk`` edge, and a scan
output follows it within 0.35 ns (331.8 ps to ``scan_out[7]`` at SS, top on
the tile's model).

Release run
-----------

``make record`` with ``RECORD_ONLY_TILE=timing RECORD_ONLY_TOP=timing``
(8 threads, SIGNOFF PARTIAL at both levels, every timing check passed)
wrote the figures that the change moved into runs/signoff.csv: timed
endpoints 15,636 in the tile (12,634 with the enables held) and 59,114 at
the top (49,340), exceptions 1 and 14 (2 and 15). Slack did not move.

``make signoff`` then ran once, in one piece, from a fresh clone of commit
9a51088 with an empty build folder, at 8 threads, on 2026-12-26 from 12:17
to 13:58::

    signoff-all: release 2.1, every level has SIGNOFF PASS at the release bars and every own check passed

    SIGNOFF PASS rsu_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  crossings    8 of 8 items passed, 310 s
    PASS  slack        36 of 36 items passed, 1873 s
    PASS  clocks       16 of 16 items passed, 3721 s
    PASS  constrained  19 of 19 items passed, 3721 s
    PASS  sdc          23 of 23 items passed, 3726 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS colugo_rsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The final DEFs are release 2.0's (tile ``a9830e2f...`` from release 1.1's
``05cdbc09...``, top ``0d928819...``). Sign-off's worst setup in ``shift``
at SS is +899.7 ps in the tile and +187.6 ps at the top; func still binds
both levels (tile +17.2 ps setup at SS and +7.4 ps hold at FF, top +35.7
and +2.4 ps). The top's mutants stay at 26 of 30 and 19 of 20 by the
locked testbench alone. Every own check passed, among them flat timing
(the ``scan_en`` figures above), ``make scan-enable-tile`` and
``scan-enable-tile-bad``, ``make handoff`` and the power report. ``make
scan-enable-top``, which ``make signoff`` does not run, gave the figures
above on the same build afterwards.

Not run or not checked: the flat check's bad inputs were run on the tile
only, since flat timing calls the same procedures; ``scan_en``'s hold is
not repaired by the flow; the phase of the two clocks in ``shift`` is an
assumption on the tester, stated in the specification and the integration
notes.
