r20: release 2.0, first sign-off run
====================================

``make signoff`` ran once, in one piece, from a fresh clone of commit
961609f with an empty build folder, at 8 threads, on 2026-12-26 from 00:59
to 02:23. Both levels gave SIGNOFF PASS with ``signoff run --release``, and
every check of the project's own passed::

    signoff-all: release 2.0, every level has SIGNOFF PASS at the release bars and every own check passed

The layouts are those of r19 to the byte (pictures: r19's top, and
r17's tile, which is release 2.0's tile too): tile final DEF
``a9830e2fc6fff203d4bdb7d490667166`` (release 1.2's tile, rebuilt from
release 1.1's tile ``05cdbc09...`` by its spare stage) and top
``0d9288191f424518c30cf5d3ddf4fd27`` (r19, run 13).

.. image:: pictures/r19-top-routed.png
   :width: 500

.. image:: pictures/r17-tile-eco.png
   :width: 160

Sign-off
--------

The tile (``signoff/eco/rsu_tile.toml``, its ``[frozen]`` table against
release 1.1's tile)::

    PASS  mutants      2 of 2 items passed, 665 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rsu_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top (``signoff/colugo_rsu.toml``)::

    PASS  equiv        6 of 6 items passed, 143 s
    PASS  mutants      2 of 2 items passed, 1572 s
            note: survivor 1 (all): rtl/rsu_pkg.sv:64: bit 0 of a constant inverted in 'format == FORMAT_F32', ...
            note: survivor 14 (all): rtl/rsu_clock_gate.sv:10: ... test_enable inverted at pin SE of u_tile5.u_l3.u_gate1.u_icg
            note: survivor 20 (all): rtl/rsu_sram_clock_gate.sv:10: ... test_enable inverted at pin SE of u_bank0.u_sram_gate.u_icg
            note: survivor 26 (all): rtl/rsu_pkg.sv:64: u_tile6.u_l3.stage2_function[2] stuck at 1 in 'if (format == FORMAT_F32) ...
            note: survivor 99 (control): rtl/rsu_tile.sv:93: '(valid_entering[stage] && !stall) || rst' stuck at 1 ...
    PASS  slack        36 of 36 items passed, 1601 s
    PASS  clocks       16 of 16 items passed, 2738 s
    PASS  ir           2 of 2 items passed, 3358 s
    PASS  routing      6 of 6 items passed, 3816 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS colugo_rsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutants reach 26 of 30 (86.7%) and 19 of 20 (95%) with the
locked testbench alone, against bars of 85% and 70%. Release 1.2 missed
with 25 of 30, because its force term drew a mutant that only clocked bank
0's SRAM; in release 2.0 the force has its own register and the draw moved
with the text. The survivors 1 and 26 change the FP32 identity of an empty
element that no node reads (written argument and SAT lemma in
tests/mutants/README.rst); 14 and 20 invert a clock gate's test enable and
only add clock edges, which the gate edge checks and the SRAM pin check of
tests/mutants and tests/unit/spad catch.

The run held each level's figures to runs/signoff.csv, which then held
release 1.2's record, and every one came within 2%. ``make record`` ran
afterwards in the same clone on the same build (02:39 to 03:40, 10 threads,
SIGNOFF PASS for both levels in record mode), and runs/signoff.csv now
holds release 2.0's figures, which equal r20's (top setup 0.035726 ns,
hold 0.002353 ns, 23,761 cells after synthesis, 235.893 mW).

Own checks
----------

.. code-block:: text

    scan shift: PASS, 2 of 2 chains                                   (tile, with spares)
    scan shift: PASS, 20 of 20 chains                                 (top)
    clock-wire: PASS 0.0 um of clock M6 / M7 over the tiles, no clock wire above M5
    spad-gates: 7 targets, force runs and wrong builds            (693 s)
    sram-access: proof of both properties passed
    xprop, xprop-final: PASS, no control output unknown in 400 cycles after reset
    slvt share: PASS SLVT is 12.32% of 214325 cells, limit 32%
    flat skew: PASS slow clk: 33712 sinks, 404.4 to 476.4 ps, skew 72.0 ps, limit 100 ps
    flat skew: PASS fast clk: 33712 sinks, 245.8 to 312.3 ps, skew 66.5 ps, limit 100 ps
    power: PASS idle standard-cell power is 2.20% of full load, limit 15%
    flat timing func SS: setup WNS 18.3 ps ... flat timing func FF: hold WNS 2.4 ps
    flat timing shift SS: setup WNS 443.8 ps ... flat timing shift FF: hold WNS 2.4 ps
    handoff: 34 lines in MANIFEST.tsv, both levels' views and spare lists
    eco-tile-check and eco-tile-check-bad: passed

The power report, both levels in the top's own workload on the routed
netlists, at TT: standard cells 148.470 mW at full load, 3.267 mW idle,
64.758 mW idle with ``MODE.clock_gate_force`` set; SRAMs 25.350, 1.031 and
25.248 mW (model estimates).

Against releases 1.1 and 1.2
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (r16)
     - Release 1.2 (r18)
     - Release 2.0 (r20)
   * - Top setup SS / hold FF, sign-off
     - +41.3 / +8.2 ps
     - +30.1 / +8.2 ps
     - +35.7 / +2.4 ps
   * - Tile setup SS / hold FF, sign-off
     - +17.2 / +7.1 ps
     - +17.2 / +7.4 ps
     - +17.2 / +7.4 ps
   * - Flat setup SS / hold FF
     - +27.4 / +8.0 ps
     - +12.8 / +8.1 ps
     - +18.3 / +2.4 ps
   * - Clock skew flat, SS / FF
     - 78.0 / 51.3 ps
     - 78.0 / 51.3 ps
     - 72.0 / 66.5 ps
   * - Clock wire over the tiles on M6
     - 935.7 um
     - 935.7 um
     - 0
   * - Port skew (sign-off)
     - 22.5 ps
     - 22.5 ps
     - 32.3 ps
   * - IR drop at the top VDD / VSS
     - 1.31% / 1.21%
     - the same
     - 1.39% / 1.24%
   * - SLVT share
     - 12.21%
     - 12.08%
     - 12.32%
   * - Idle against full-load power, TT
     - 1.78%
     - 1.78%
     - 2.20%
   * - Top cells routed (hold buffers)
     - 49,966 (6,505)
     - 50,520 (6,505)
     - 49,053 (4,108)
   * - Mutants at the top, locked bench alone
     - 26 of 30, 19 of 20
     - 25 of 30, 18 of 20
     - 26 of 30, 19 of 20

.. list-table:: Top cells by purpose and wire (routed top; ``make cell-breakdown``, sign-off's figures)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 (r16)
     - Release 1.2 (r18)
     - Release 2.0 (r20)
   * - Cells (no fill, taps or decaps) / cell area (um2)
     - 49,966 / 7,363.2
     - 50,520 / 7,425.8
     - 49,053 / 7,444.5
   * - Clock tree
     - 713
     - 713
     - 800 (delay and tap buffers among them)
   * - Hold buffers (on input port paths)
     - 6,505 (2,677)
     - 6,505 (2,677)
     - 4,108 (2,264)
   * - Electrical repair / setup repair / port buffers
     - 13,226 / 4,450 / 2,102
     - the same
     - 13,563 / 5,831 / 2,101
   * - Spares and their tie cells
     - none
     - 546, patched in
     - 546, placed with the design
   * - Wire (mm), of it M6 / M7
     - 698
     - 698
     - 691.4, 107.8 / 71.7
   * - Clock wire over the tiles on M6 / M7
     - 935.7 / 60.4 um
     - the same
     - 0 / 0 um

.. list-table:: Sign-off slack of the top in every mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +35.7
     - +146.8
     - +194.5
     - +7.5
     - +3.3
     - +2.4
   * - shift
     - +446.8
     - +593.4
     - +674.8
     - +7.5
     - +3.3
     - +2.4

The worst setup path at SS runs from ``operand_desc[17]`` into
``u_staging.operand_ready_q``, the same class of path as release 1.1's;
the force register took the operand pins' path to the SRAM enables out of
the worst paths. The worst hold path at FF runs from
``u_staging.beat_active_q[8]`` to ``u_staging.u_spill_list.entry_row``.
Flat timing sets the same figures in func at SS (+18.3 ps) and FF
(+2.4 ps), and the tile's sign-off gives +17.2 ps and +7.4 ps.

The top's hold margin is thinner than release 1.1's (+2.4 against
+8.2 ps at FF), because hold repair no longer pads ends that meet its
margin. Idle power rose by 0.6 mW at TT, mostly the clock tree's delay
buffers and taps. IR drop at the top rose by 0.08 points.

Not done
--------

- A release run held to release 2.0's own record: r20 came before
  ``make record``, whose figures equal r20's.
- The SRAM clock lead against the bank's own launching registers (review
  row 43): hold into the SRAMs is +8.1 ps at FF by the flow.
- No release tag is set by this record.
