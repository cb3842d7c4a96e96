r16: release 1.1
================

Release 1.1 gates each bank's SRAM clock, leaves stripes of the tile's M6 to
the top's east-west wires, hangs the operand slot gates on an earlier tap
and turns on the two closure settings of r14 with the tour restitch. The
layouts are those of r15 (run 6). ``make signoff`` ran once, in one piece,
from a fresh clone of commit 589f466 with an empty build folder, at 4
threads, on 2026-12-25 from 09:11 to 11:23. Release 1.0.1 (r13, commit
52af9e2) is the baseline.

Sign-off
--------

Both levels gave SIGNOFF PASS with ``signoff run --release``, the top's
``levels``, ``power`` and ``ir`` checks reading the tile's run of the same
build, and every figure within 2% of runs/signoff.csv. Every check of the
project's own passed. From the logs::

    SIGNOFF PASS rsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  slack        36 of 36 items passed, 2277 s
    PASS  ir           2 of 2 items passed, 2709 s
    PASS  clocks       16 of 16 items passed, 4119 s
    PASS  routing      6 of 6 items passed, 5048 s
    PASS  mutants      2 of 2 items passed, 5556 s
    PASS  drc          3 of 3 items passed, 6403 s
            note: the deck ran on 208 of the die's 1036 windows; --seed draws others
            note: 137716 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS colugo_rsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff-all: every level has SIGNOFF PASS at the release bars and every own check passed

The top's figures against its limits, from its report: setup +41.3 ps at SS
(``u_staging.g_slot[1].chain_q[1]`` to ``u_staging.beat_data_q[127]``), hold
+8.2 ps at FF (``u_bank1.issue_fill_q[27]`` to a scan input in
``u_bank1.g_fill[0]``), port skew 22.5 ps at SS against 44.5 ps, clock-pin
slew 35.5 ps at TT against 60 ps, IR drop 1.31% (VDD) and 1.21% (VSS)
against 2%, mutants 26 of 30 and control 19 of 20 by the locked bench alone
(survivors: two in the FP32 format compare, a tile stage gate's test enable
inverted and bank 0's SRAM gate test enable inverted, which the extra bench
catches; in control, a tile stage gate enable stuck at 1), coverage 100% of
lines and 99.0% of branches. The tile: setup +17.2 ps, hold +7.1 ps, IR
drop 0.40% and 0.53% against 1%, mutants 28 of 30 and 14 of 20.

The final DEFs have the MD5 sums of r15's run 6 and of main's build, so the
layouts repeat from a clean checkout: tile
``05cdbc09ae657de29f6fb13f03170009``, top
``3be817047839a85790a884be15125a5b``. The top's GDS has the same MD5 sum as
that of main's build.

Before the release run, ``make record``'s top run on main's build of the
same layouts (08:08 to 09:11) gave SIGNOFF PASS with 29 checks, and its
figures were committed to runs/signoff.csv (589f466). The tile's figures
were recorded in r15.

What changed against 1.0.1
--------------------------

.. list-table:: Top, final layout
   :header-rows: 1

   * - Figure
     - r13 (1.0.1)
     - r16 (1.1)
   * - Cells (no fill, taps or decaps)
     - 62,288
     - 49,966
   * - Cell area (um2)
     - 8,469.5
     - 7,363.2
   * - Logic and registers from synthesis
     - 23,445
     - 22,930
   * - Clock tree
     - 721
     - 713
   * - Hold buffers (um2)
     - 15,785 (1,299.1)
     - 6,505 (440.6)
   * - Of them from input ports / on scan inputs
     - 6,897 / 4,850
     - 2,677 / 884
   * - Electrical repair
     - 17,309
     - 13,226
   * - Setup repair
     - 2,855
     - 4,450
   * - Port buffers
     - 2,133
     - 2,102
   * - Wire (mm)
     - 807
     - 698
   * - Power at TT, full load / idle (mW, power report)
     - 176.7 / 28.511
     - 172.6 / 3.658
   * - Of it standard cells, full load / idle (mW)
     - 151.390 / 3.273
     - 147.289 / 2.626
   * - SRAMs, full load / idle (mW, model estimate)
     - 25.355 / 25.238
     - 25.350 / 1.031
   * - Power at TT by sign-off (mW)
     - 239.39
     - 234.69
   * - Sign-off setup SS / hold FF (ps)
     - +8.6 / +5.4
     - +41.3 / +8.2
   * - Flat setup SS (ps) and its path
     - +1.2, ``operand_desc[20]`` to ``u_staging.operand_ready_q``
     - +27.4, ``operand_desc[18]`` to ``u_staging.operand_ready_q``
   * - Flat hold FF (ps) and its path
     - +3.2, ``scan_in[0]`` into tile 0's chain
     - +8.0, inside a tile, ``u_x0_line.g_stage[11].value[0]`` to ``u_pair_line.g_stage[12].value[1]``
   * - Port skew at SS (ps)
     - 17.0
     - 22.5
   * - Flat clock skew SS / FF (ps)
     - 73.2 / 50.3
     - 78.0 / 51.3
   * - IR drop VDD / VSS
     - 1.45% / 1.30%
     - 1.31% / 1.21%
   * - SLVT share, all levels
     - 15.56% of 223,120
     - 12.21% of 213,574

.. list-table:: Tile, final layout
   :header-rows: 1

   * - Figure
     - r13 (1.0.1)
     - r16 (1.1)
   * - Cells / cell area (um2)
     - 20,104 / 2,814.2
     - 20,451 / 2,825.4
   * - Hold buffers / setup repair
     - 1,348 / 3,910
     - 1,261 / 3,381
   * - M6 wire (um)
     - 3,078
     - 1,796, none in a stripe
   * - Sign-off setup SS / hold FF (ps)
     - +33.0 / +6.8
     - +17.2 / +7.1
   * - Power at TT, own bench (mW)
     - 16.645
     - 16.803
   * - IR drop VDD / VSS
     - 0.38% / 0.46%
     - 0.40% / 0.53%

The SRAM clock gates take the SRAMs from 25.238 to 1.031 mW when idle, and
the unit's idle power at TT from 28.511 to 3.658 mW (``make power-report``;
SRAM figures rest on the SRAM model and are estimates). Idle standard-cell
power is 1.78% of full load at TT (``make power-ratio``). The rails carry
246.63 mA at TT at full load and 5.23 mA idle, 235.16 mA and 11.35 mA at SS.

Flat timing
-----------

``make flat-timing-routed`` met setup and hold in every session, with the
11 reserved ``operand_desc`` bits as the only unconstrained endpoints::

    flat timing func SS: setup WNS 27.4 ps, TNS 0.0 ps, 0 failing (0 inside a tile, 0 across, 0 at the top)
    flat timing func SS: hold WNS 22.3 ps, TNS 0.0 ps, 0 failing (0 inside a tile, 0 across, 0 at the top)
    flat timing func FF: hold WNS 8.0 ps, TNS 0.0 ps, 0 failing (0 inside a tile, 0 across, 0 at the top)
    flat timing shift SS: setup WNS 456.1 ps, TNS 0.0 ps, 0 failing (0 inside a tile, 0 across, 0 at the top)
    flat timing shift FF: hold WNS 8.0 ps, TNS 0.0 ps, 0 failing (0 inside a tile, 0 across, 0 at the top)
    flat skew: PASS slow clk: 33704 sinks, 320.3 to 398.4 ps (u_bank4.u_sram/clk to u_tile1/clk + u_l2.out_result[33]$_DFF_P_/CLK), skew 78.0 ps, limit 100 ps

The setup path is the operand descriptor into the staging's ready register,
as in r13; flat hold is set inside a tile (the same path in several tiles),
no longer at the top's scan inputs.

Pictures
--------

.. image:: pictures/r16-top-routed.png
   :width: 500

.. image:: pictures/r16-tile-routed.png
   :width: 200

The routed top and tile of the release build. The top's east-west M6 wires
cross the tiles in the stripes, which show in the tile as bands without M6
between its straps.

Open items
----------

The top's clock tree runs in the stripes: 936 um of clock M6 over the tiles,
at least 0.176 um from any tile wire (design review, row 22). One attempt was
made after the release layouts were fixed, on a copy of main's build: the
top's clock nets routed on M4 and M5 only, from the built tree, at global
route and in the routed repair. Global route had no overflow and the clock
guides over the tiles fell from 966 to 196 um, but the tree's trunks went
round the tiles and roughly doubled in length (``clknet_2_0__f_clk`` 264 to
567 um). The tile clock pins spread over 152.5 ps at SS against 17.0 ps, and
after repair setup at SS was -86.2 ps (289 ends) with 11,578 hold buffers
against 3,579. The run was stopped before detailed routing. The router also
left 58 clock nets with M6 or M7 guides under the M4 to M5 limit. A fix has
to build the tree for the layer limit, which restarts the top at its clock
tree.

The operand ports end 15 to 20 ps past their hold need at FF (worst +19.3
ps on ``u_staging.g_slot[1].data_q[1009]``, median +25.0 ps over the 1,110
input ports, against a hold margin of 5 ps at global route and 2 ps in the
routed repair). A probe on run 6's databases replayed the flow's hold
repairs in memory and found two causes. Global route's hold repair pads
ends that already meet the margin: before it the ports were at +5.3 ps
worst and +15.9 ps median, and it added 3,556 cells and took them to +16.0
and +23.8 ps; the same repair with ``-hold_missed_only`` added 72 cells and
left the ports at +5.8 ps worst. After the tree, the repair's delay cells
step by 9 to 11 ps at FF and it chooses one size above what meets the
margin: one size smaller still meets 5 ps on 779 of 1,106 ports.
Estimated against extracted wires, the port budgets' reference register,
corner mixing and shared fan-out were ruled out, each within a few ps.

Two fixes were then run on a copy of main's build, from global route to
the final stage, and neither is in release 1.1:

.. list-table:: Top, final stage
   :header-rows: 1

   * - Figure
     - r16
     - Missed ends only at global route
     - The same, and port delay cells a size down after the tree
   * - Hold buffers added at global route / routed repair
     - 3,556 / 128
     - 72 / 650
     - 365 / 1,704
   * - Hold buffers in the layout (from input ports)
     - 6,505 (2,677)
     - 3,543 (1,580)
     - 4,971 (3,032)
   * - Cells / cell area (um2)
     - 49,966 / 7,363.2
     - 47,003 / 7,189.5
     - 48,156 / 7,248.4
   * - Flow setup SS / hold FF (ps)
     - +29.4 / +8.3
     - +41.3 / +8.6
     - +45.6 / +8.3
   * - Operand port hold at FF, worst / median (ps)
     - +19.3 / +25.0
     - +17.2 / +22.2
     - +12.7 / +23.1
   * - Flat setup func SS / hold FF (ps)
     - +27.4 / +8.0
     - +28.8 / +8.0
     - +29.2 / +8.0

Repairing only missed ends at global route takes 46% of the hold buffers
out with flat timing met, but the routed repair then adds 650 of its own and
ends near +8.5 ps at FF against its 2 ps margin, so the ports move little.
Trimming the ports' delay cells after the tree is undone by the later
repairs. The next step is a routed repair that also repairs missed ends
only; neither layout was signed off.

What failed or went unchecked
-----------------------------

- Sign-off's DRC ran the deck on a sample of the die's windows, as the
  command does at this size, and did not judge the markers in the rules
  that stock blocks also break (its notes are quoted above). LVS traced the
  GDS's metal and vias to the cells' pins; the kit has no LVS deck, and
  the SRAM cells are empty.
- The hand-off reads in a plain timer session print worst slacks on ideal
  wires, which do not fail them; at FF they read -4.0 ps (tile) and
  -23.3 ps (top) of hold, as in r13. Sign-off and flat timing, on extracted wires, pass.
- Mutants at the top are 26 of 30 by the locked bench alone, at the bar of
  85%; the extra bench catches one more. Survivors are listed in the log.
- The three experiments ran on copies of main's build and were not signed
  off; the clock experiment stopped after global route.
- The top's clock tree runs in the stripes (see above), and the operand
  ports end past their hold need; both stay open.
