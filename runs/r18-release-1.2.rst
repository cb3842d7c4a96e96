r18: release 1.2 release run
============================

Release 1.2 routes ``MODE.clock_gate_force`` into the eight SRAM clock
enables and adds spare cells to both levels, as an engineering change on
release 1.1's routed layouts (r17, review rows 26 to 38). ``make signoff``
ran once, in one piece, from a fresh clone of commit f3518fa with an empty
build folder, at 8 threads, on 2026-12-25 from 18:32 to 20:02. Release 1.1
(r16, commit 589f466) is the baseline.

Verdict
-------

The tile gave SIGNOFF PASS with ``signoff run --release``. The top passed
every check but one and failed ``mutants``, whose bar at a release counts the
design's own bench alone: 25 of 30 against 26. Every check of the project's
own passed, ``make handoff-eco`` among them. So release 1.2 is built,
checked and delivered in ``build/handoff_eco``, but the top is not signed
off at the release bars, and no release tag was set. From the logs::

    PASS  frozen       8 of 8 items passed, 132 s
    PASS  mutants      2 of 2 items passed, 602 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rsu_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 1126 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
    PASS  frozen       6 of 6 items passed, 555 s
            note: clock_tree: frozen.except allows 42 changes
    PASS  equiv        6 of 6 items passed, 195 s
    PASS  slack        36 of 36 items passed, 1768 s
    PASS  drc          3 of 3 items passed, 2808 s
            note: 137844 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 3470 s
    PASS  routing      6 of 6 items passed, 4061 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL colugo_rsu (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults
    signoff-all: release 1.2, 1 step(s) failed or are open

The final DEFs have the MD5 sums of r17 and of main's build, so the
layouts repeat from a clean checkout: release 1.1's start, tile
``05cdbc09ae657de29f6fb13f03170009`` and top
``3be817047839a85790a884be15125a5b`` (r16's); release 1.2, tile
``a9830e2fc6fff203d4bdb7d490667166`` and top
``0eec729aba6aa79d91a18b27a3ae3cc5``. The pictures of r17 show these
layouts.

.. image:: pictures/r17-top-eco.png
   :width: 500

.. image:: pictures/r17-tile-eco.png
   :width: 160

The steps of the run (scripts/signoff_all.sh, ``build/signoff_all/results.txt``):

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Step
     - Result
     - Figures
   * - Release 1.1 tile, then its ECO
     - passed (246 s, 75 s)
     - 208 cells added (192 spares, 16 tie cells), 0 start cells moved,
       removed or resized, 16 nets routed, reach 20.06 um of 25 um
   * - Release 1.1 top, then its ECO
     - passed (628 s, 329 s)
     - 8 OR2 and 546 spare and tie cells added, 0 start cells moved or
       resized; flow setup +29.4 ps (SS), hold +8.3 ps (FF)
   * - Tile sign-off, ``--release``
     - SIGNOFF PASS (623 s)
     - 29 checks passed
   * - Top sign-off, ``--release``
     - SIGNOFF FAIL (4083 s)
     - 30 checks passed, mutants failed (below)
   * - Scan shift, tile and top
     - passed
     - 2 of 2 and 20 of 20 chains on the final netlists
   * - Stripe check and its bad floorplan
     - passed
     - release 1.1's floorplan, unchanged
   * - SRAM clock gate tests (``make -C tests/unit/spad eco``)
     - passed (598 s)
     - force runs, wrong builds, force-aware idle checks
   * - Four-state reset, patched RTL and final netlists
     - passed
     - no control output unknown in 400 cycles after reset
   * - SLVT share
     - passed
     - 12.08% of 215,792 cells (limit 32%)
   * - Flat clock skew
     - passed
     - 78.0 ps at SS, 51.3 ps at FF (limit 100 ps)
   * - Idle against full-load power
     - passed
     - 1.78% at TT (limit 15%)
   * - Flat timing, every mode and corner
     - passed
     - see below
   * - Cell breakdown, power report
     - passed
     - see below
   * - Hand-off (``make handoff-eco``)
     - passed (242 s)
     - 30 files with both spare lists, commit f3518fa
   * - ECO tile checks and their bad inputs
     - passed
     - outline, rows, pins, stripes and abstracts equal to release 1.1's

Mutants at the release bars
---------------------------

The top's draw on the patched RTL is the one of r17, and so are its
survivors by the locked bench alone::

    note: survivor 1 (all): rsu_pkg.sv:64: bit 0 of a constant inverted in 'format == FORMAT_F32', in the logic of u_tile3.u_l0.result_value
    note: survivor 14 (all): rsu_clock_gate.sv:10: u_tile0.g_l5[0].u_l5.u_gate1.test_enable inverted at pin SE of u_tile5.u_l3.u_gate1.u_icg
    note: survivor 20 (all): rsu_sram_clock_gate.sv:10: u_tile0.g_l5[0].u_l5.u_gate1.test_enable inverted at pin SE of u_bank0.u_sram_gate.u_icg
    note: survivor 26 (all): rsu_pkg.sv:64: u_tile6.u_l3.stage2_function[2] stuck at 1 in 'if (format == FORMAT_F32) value = 32'hFF80_0000;', in the logic of u_tile6.u_l3.result_value
    note: survivor 27 (all): rsu_spad_bank.sv:91: 'reset || clock_gate_force || read_valid_next' stuck at 1, in the logic of u_bank0.sram_clock_on_q
    note: survivor 99 (control): rsu_tile.sv:93: '(valid_entering[stage] && !stall) || rst' stuck at 1 in '(valid_entering[stage] && !stall) || rst || clock_gate_force', in the logic of u_tile4.g_stage_gate[11].u_gate.enable
    note: survivor 109 (control): rsu_tile.sv:93: '(valid_entering[stage] && !stall) || rst' stuck at 1, in the logic of u_tile2.g_stage_gate[17].u_gate.enable

The control draw passes (18 of 20, bar 14). The five survivors of the draw
over all modules, and what answers each beside the locked bench:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Mutant
     - Change
     - Answer beside the locked bench
   * - 1, 26
     - The FP32 identity that an inner node gives an empty element
     - Equivalent at the ports: tests/mutants/README.rst, with a SAT proof
       that a node never reads an empty operand's value
   * - 14
     - A tile stage gate's test enable inverted: the stage loads in every
       cycle
     - Caught by the gate edge checks (tests/mutants), an extra bench
   * - 20, 27
     - Bank 0's SRAM gate test enable inverted, and the new force term of
       its enable stuck at 1: bank 0's SRAM is clocked in every cycle
     - Caught by the SRAM pin check (tests/unit/spad), an extra bench,
       and 20 also by the gate edge checks; the SRAM access proof (tests/formal) shows that the extra
       edges come only with ``ce_in`` low in every state after a reset

Mutant 27 is new in release 1.2: it is drawn from the changed line and
replaced a mutant that release 1.1's locked bench caught, which took the
draw from release 1.1's 26 of 30 to 25. Extra benches count for the
mutant check, but not at a release, and the locked bench sees only the
ports, so no run of it can catch a mutant that only adds clock edges.

Attempts, none of which counts at a release:

#. Better tests as extra benches: 28 of 30 and 20 of 20 with them (r17),
   passing in every non-release run (CI, ``make record``).
#. A written equivalence argument for mutants 1 and 26, with a SAT lemma
   (tests/mutants/README.rst).
#. ``patience`` 4 to 12 in a copy of the configuration (r17): the same 25
   of 30. The command lines of the proofs kept their CPU limits of 20 s
   and 39 s; the proof of mutant 27 stopped with an empty log, and the
   search behind its rule for a RAM's idle pins ended with its miter
   asserted at step 14 (mutant 20's at step 16).
#. The SRAM access proof (tests/formal, commit 264a8f2): in every state
   after a reset, no bank's ``ce_in`` is high with its gate's enable low,
   so mutants 20 and 27 change the SRAM's clock pin only while ``ce_in``
   is low. From a start of zeros with no reset, the same model finds an
   access with the gate closed in the first cycle, which is consistent
   with sign-off's rule not setting them aside; sign-off's own traces
   were not decoded.

The mutant bar of the top at a release stays unmet at 25 of 30 (83.3%
against 85%), limited by a locked bench that sees only the ports and by
survivors that add only clock edges or change an unread value.

Before and after
----------------

.. list-table:: Top, final layout
   :header-rows: 1

   * - Figure
     - r16 (1.1)
     - r18 (1.2)
   * - Cells (no fill, taps or decaps) / cell area (um2)
     - 49,966 / 7,363.2
     - 50,520 / 7,425.8
   * - Logic and registers from synthesis
     - 22,930
     - 22,930, and 8 OR2 of the change (0.7 um2)
   * - Spares and their tie cells
     - none
     - 546 (61.8 um2) in 42 clusters
   * - Clock tree / hold buffers / electrical repair / setup repair / port buffers
     - 713 / 6,505 / 13,226 / 4,450 / 2,102
     - the same
   * - Start cells moved, removed, resized; nets rerouted
     - n/a
     - 0, 0, 0; 65 (sign-off's frozen check)
   * - Sign-off setup SS and its path
     - +41.3 ps, ``u_staging.g_slot[1].chain_q[1]`` to ``u_staging.beat_data_q[127]``
     - +30.1 ps, ``operand_valid`` to ``u_bank7.sram_clock_on_q`` through ``eco_8``
   * - Sign-off hold FF
     - +8.2 ps
     - +8.2 ps, ``u_bank1.issue_fill_q[27]`` to a scan input in ``u_bank1.g_fill[0]``
   * - Force bit to the eight SRAM enables, setup SS / hold FF (flow)
     - no path
     - +378.8 / +53.5 ps
   * - Force bit to the tiles' force pins, setup SS / hold FF (flow)
     - +123.5 / +100.5 ps
     - +87.6 / +100.5 ps
   * - Operand pins to the SRAM enables, setup SS / hold FF (flow)
     - +57.0 / +70.8 ps
     - +30.3 / +82.9 ps
   * - Flat setup SS and its path
     - +27.4 ps, ``operand_desc[18]`` to ``u_staging.operand_ready_q``
     - +12.8 ps, ``operand_valid`` to ``u_bank1.sram_clock_on_q`` through ``eco_2``
   * - Flat hold FF and its path
     - +8.0 ps, inside a tile
     - +8.1 ps, inside tile 1, ``u_x0_line.g_stage[11].value[0]`` to ``u_pair_line.g_stage[12].value[1]``
   * - Flat shift setup SS / hold FF
     - +456.1 / +8.0 ps
     - +456.1 / +8.1 ps
   * - Port skew at SS
     - 22.5 ps
     - 22.5 ps
   * - Flat clock skew SS / FF
     - 78.0 / 51.3 ps
     - 78.0 / 51.3 ps
   * - IR drop VDD / VSS
     - 1.31% / 1.21%
     - 1.31% / 1.21%
   * - Power at TT by sign-off
     - 234.69 mW
     - 234.70 mW
   * - SLVT share, all levels
     - 12.21% of 213,574
     - 12.08% of 215,792
   * - Mutants by the locked bench (all, control)
     - 26 of 30, 19 of 20
     - 25 of 30, 18 of 20

.. list-table:: Power report at TT (mW; SRAM figures rest on the SRAM model and are estimates)
   :header-rows: 1

   * - Window
     - r16 standard cells / SRAMs
     - r18 standard cells / SRAMs
   * - Full load
     - 147.289 / 25.350
     - 147.299 / 25.350
   * - Idle, force clear
     - 2.626 / 1.031
     - 2.629 / 1.031
   * - Idle, force set
     - not measured
     - 63.814 / 25.248

With the force set, every SRAM clock toggled in every one of the 2,312
cycles of the forced window (4,626 toggles each), and the standard cells'
forced idle power goes to the clock network (27.0 mW) and the registers
(36.3 mW).

.. list-table:: Tile, final layout
   :header-rows: 1

   * - Figure
     - r16 (1.1)
     - r18 (1.2)
   * - Cells / cell area (um2)
     - 20,451 / 2,825.4
     - 20,659 / 2,848.9, the 208 spares and tie cells (23.6 um2) apart
   * - Start cells moved, removed, resized; nets rerouted
     - n/a
     - 0, 0, 0; 16
   * - Sign-off setup SS / hold FF
     - +17.2 / +7.1 ps
     - +17.2 / +7.4 ps
   * - Power at TT, own bench
     - 16.803 mW
     - 16.804 mW
   * - Mutants on the tile's bench (all, control)
     - 28 of 30, 14 of 20
     - 28 of 30, 14 of 20

Flat timing
-----------

``make flat-timing-eco`` met setup and hold in every session::

    flat timing func SS: setup WNS 12.8 ps, TNS 0.0 ps, 0 failing (0 inside a tile, 0 across, 0 at the top)
    flat timing func FF: hold WNS 8.1 ps, TNS 0.0 ps, 0 failing (0 inside a tile, 0 across, 0 at the top)
    flat timing shift SS: setup WNS 456.1 ps, TNS 0.0 ps, 0 failing (0 inside a tile, 0 across, 0 at the top)
    flat timing shift FF: hold WNS 8.1 ps, TNS 0.0 ps, 0 failing (0 inside a tile, 0 across, 0 at the top)
    flat skew: PASS fast clk: 33704 sinks, 192.3 to 243.6 ps (u_bank4.u_sram/clk to u_tile1/clk + u_l0.stage2_sum[18]$_DFF_P_/CLK), skew 51.3 ps, limit 100 ps

The worst flat setup path is the port path through the change's gate, as
in r17, with +12.8 ps against the top's own +30.3 ps on it.

Open items
----------

- The top's mutant bar at a release (above).
- Release 1.1's open items stay as they are: the top's clock tree in the
  tiles' M6 stripes, and the operand ports' hold padding (r16).
