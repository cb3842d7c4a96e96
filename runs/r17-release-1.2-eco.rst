r17: release 1.2 layouts, the engineering change on release 1.1
================================================================

Release 1.2 routes ``MODE.clock_gate_force`` into the eight SRAM clock
enables and adds spare cells to both levels, as an engineering change on
release 1.1's routed layouts (review rows 26 to 38). The start is release
1.1's final database of each level, rebuilt on 2026-12-25 by ``make
backend-tile place-top backend-top`` at 4 threads from this repository:
tile final DEF ``05cdbc09ae657de29f6fb13f03170009``, top
``3be817047839a85790a884be15125a5b``, the MD5 sums of r16. The runs below
were made on main's build folder between 12:20 and 15:51, at 4 threads but
for ``make record`` (6 threads).

.. image:: pictures/r17-top-eco.png
   :width: 500

.. image:: pictures/r17-tile-eco.png
   :width: 160

The patched top and tile (``make eco``). Their placement is release 1.1's.
The spares and the eight OR2s stand where fill cells stood before.

The patch
---------

``make eco-synth-top`` synthesizes the patched RTL (23,649 cells by
sign-off's count, release 1.1 23,626). Of its 25,108 endpoints, 2,464 differ in
structure from release 1.1's synthesis, because synthesis rebuilt their
logic in another form, so the patch is limited to the eight registers that
the change names, and sign-off's equivalence check proves the rest. Four
forms of the patch were tried on the release's routed top:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Form
     - Setup after the patch (SS, flow)
     - Setup after repair
     - Outcome
   * - Copy of the eight enables' new cones (17 gates, among them a copy of
       the staging's next ``read_valid`` logic from the operand pins),
       seeded at the middle of their pins
     - -721.7 ps, 15 ends
     - -121.4 ps, 8 ends, 484 buffers added
     - dropped
   * - One OR2 per enable on its old logic, the force taken from the root
       net of the force tree
     - -331.2 ps, 7 ends
     - rounds undone, -331.2 ps
     - dropped
   * - The same, the force taken from the nearest buffered copy, each OR2
       seeded at the middle of its pins
     - -27.1 ps, 1 end
     - +7.9 ps, 477 buffers added
     - dropped
   * - The same, each OR2 seeded at the register that it feeds
     - +29.4 ps, 0 ends
     - no repair needed
     - used

The copied cone put a fresh, unrepaired copy of the port path from
``operand_valid`` through the accept term in the middle of the die, where
the release had a repaired one. The one-gate form keeps that logic and its
repair where they were and adds 26.7 ps to it (the OR2), so the port path
to the enables ends at +30.3 ps against +57.0 ps in release 1.1. The force
tree's root net reaches every tile from the west band, and eight far taps
on it could not be repaired with every start cell locked.

From the stage's log::

    eco patch: 8 endpoints changed, 8 by one gate on the old logic, 0 gates copied
    eco: eco_8/B takes net20541, whose driver is 87.9 um from u_bank7.sram_clock_on_q$_DFF_P_
    eco: 546 spare and tie cells added
    eco, after the patch slow: setup WNS 29.4 ps, hold WNS 26.2 ps
    eco, after the patch fast: setup WNS 207.6 ps, hold WNS 8.3 ps
    eco: 0 markers left
    eco: 0 start cells moved or lost, 0 resized; fillers 1391305 at the start, 1389237 now

Spares
------

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Cells added
     - Share of the level's cells
     - Reach (limit)
     - Start cells moved, resized, removed
     - Nets routed
   * - tile
     - 16
     - 208 (192 spares, 16 tie cells)
     - 1.02% of 20,451
     - 20.06 um (25 um)
     - 0, 0, 0
     - the 16 tie nets
   * - top
     - 42
     - 546 (504 spares, 42 tie cells) and 8 OR2
     - 1.09% of 49,966
     - 52.16 um (56 um)
     - 0, 0, 0
     - the 42 tie nets and the 16 nets of the OR2s

``make eco-tile-check`` found both tile abstracts equal to release 1.1's
byte for byte, and the outline, rows, pins and 21 stripe blockages equal;
``make eco-tile-check-bad`` failed on a register moved by one site, a
spare's output wired to a tie net and a spare without dont_touch.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r16)
     - Release 1.2 (r17)
   * - Top, flow final report, setup SS / hold FF
     - +29.4 / +8.3 ps
     - +29.4 / +8.3 ps
   * - Top, operand pins to the SRAM enables, setup SS / hold FF
     - +57.0 / +70.8 ps
     - +30.3 / +82.9 ps
   * - Top, force bit to the tiles' force pins, setup SS / hold FF
     - +123.5 / +100.5 ps
     - +87.6 / +100.5 ps
   * - Top, force bit to the SRAM enables, setup SS / hold FF
     - no path
     - +378.8 / +53.5 ps
   * - Top, hold into the SRAMs at FF
     - +15.2 ps
     - +15.2 ps
   * - Tile, flow setup SS / hold FF
     - +12.5 / +8.0 ps
     - +12.5 / +8.1 ps
   * - Flat, func SS setup
     - +27.4 ps
     - +12.8 ps (``operand_valid`` to ``u_bank1.sram_clock_on_q`` through
       ``eco_2``)
   * - Flat, FF hold
     - +8.0 ps
     - +8.1 ps (inside tile 1)

The flat margin on the port path is the smallest of the release (+12.8 ps
against the top's own +30.3 ps on the same path), as r15 found for port
paths: flat timing counts the tiles' registers in the mean clock arrival.

Own checks on the changed layouts
---------------------------------

``make eco-checks`` targets (scripts/eco_checks.mk), at 4 threads: scan
shift 2 of 2 tile chains (3,002 flops) and 20 of 20 top chains (33,761
flops); SLVT 12.08% of 215,792 cells; flat clock skew 78.0 ps at SS and
51.3 ps at FF; idle against full-load standard-cell power 1.78% at TT; the
four-state reset of the patched RTL and the final netlists; the hand-off of
both levels with their spare lists (30 files, every SDC read clean); and
``make -C tests/unit/spad eco`` with its force runs, wrong builds and the
force-aware idle checks.

Power at TT from the power report (SRAM figures rest on the SRAM model and
are estimates):

.. list-table::
   :header-rows: 1

   * - Window
     - Standard cells
     - SRAMs
   * - Full load
     - 147.299 mW
     - 25.350 mW
   * - Idle, force clear
     - 2.629 mW
     - 1.031 mW
   * - Idle, force set
     - 63.814 mW
     - 25.248 mW

With the force set every SRAM clock toggled in every cycle of the window,
and the standard cells' forced idle power goes into the clock network
(1.5 to 27.0 mW) and the registers (0.58 to 36.3 mW).

Sign-off
--------

``make record`` (release 1.2, 6 threads, 14:15 to 15:51 on main's build)
ran both levels' whole sign-off on the ECO layouts, with
``signoff/eco/rsu_tile.toml`` and ``signoff/eco/colugo_rsu.toml``, and
wrote their figures into runs/signoff.csv (commit 50dc91c)::

    SIGNOFF PASS rsu_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed, 520 s
            note: clock_tree: frozen.except allows 42 changes
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  slack        36 of 36 items passed, 1686 s
    PASS  drc          3 of 3 items passed, 3817 s
            note: 137844 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PASS colugo_rsu: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r16)
     - Release 1.2 (r17 record)
   * - Top setup, SS
     - +41.3 ps
     - +30.1 ps (``operand_valid`` to ``u_bank7.sram_clock_on_q`` through
       ``eco_8``)
   * - Top hold, FF
     - +8.2 ps
     - +8.2 ps
   * - Top cells added, moved, removed, resized; nets rerouted
     - n/a
     - 554 (546 spares and ties, 8 OR2), 0, 0, 0; 65
   * - Top cell area
     - 7,363.2 um2
     - 7,425.8 um2
   * - Top wire
     - 698,432 um
     - 698,946 um
   * - Top IR drop, port skew
     - 1.31%, 22.5 ps
     - 1.31%, 22.5 ps
   * - Top power (sign-off, TT)
     - 234.69 mW
     - 234.70 mW
   * - Tile setup SS, hold FF
     - +17.2 ps, +7.1 ps
     - +17.2 ps, +7.4 ps
   * - Tile cells added, moved, removed, resized; nets rerouted
     - n/a
     - 208, 0, 0, 0; 16
   * - Tile cell area, wire
     - 2,825.4 um2, 71,903 um
     - 2,848.9 um2, 72,142 um
   * - Mutants, top (all, control)
     - 26 of 30, 19 of 20 by the locked bench; 27 of 30 with the extra bench
     - 28 of 30, 20 of 20 with the extra benches; 25 of 30, 18 of 20
       by the locked bench alone
   * - Mutants, tile (all, control)
     - 28 of 30, 14 of 20
     - 30 of 30, 20 of 20 with the extra bench

The frozen check was run once on a doctored copy of the patched top's DEF,
with ``u_bank0.sram_clock_on_q$_DFF_P_`` moved by one site::

    FAIL  frozen       5 of 6 items passed, 367 s
            fail placement: 1 changes: u_bank0.sram_clock_on_q$_DFF_P_ (was 91.53 177.39 R180, is 91.584 177.39 R180)

Mutants at a release
--------------------

A release counts mutants by the design's own bench alone. A run of the
top's mutant check with the extra benches left out (a copy of the
configuration, ``--only mutants``) gave 25 of 30 and 18 of 20, one under
the bar of 26 in the draw over all modules. The survivors are the same
power-only and empty-element mutants as in release 1.1, and one more: the
new force term of bank 0's enable stuck at 1 (mutant 27), drawn from the
changed line, which only clocks bank 0's SRAM in cycles with ``ce_in`` at 0.
Sign-off's proof of mutant 27 did not decide within its time (empty proof
log), and its rule for a RAM's idle pins did not set it aside. The extra
benches catch mutants 14, 20 and 27; tests/mutants/README.rst argues that
1 and 26 change no output, with a proof that a node never reads an empty
operand's value. None of this counts at a release, so the top's release run
is expected to fail on ``mutants`` alone. The same run with ``patience``
raised from 4 to 12 in a copy of the configuration, to give the proofs
three times the time, ended the same way (25 of 30, the proof logs of
mutants 1 and 27 empty again).

A first release run
-------------------

``make signoff`` ran from a fresh clone of commit 50dc91c with an empty
build folder, at 8 threads, from 15:52. Release 1.1's layouts came out
with r16's MD5 sums and the tile's ECO with main's
(``a9830e2fc6fff203d4bdb7d490667166``), and the tile's sign-off with
``--release`` passed::

    PASS  frozen       8 of 8 items passed, 123 s
    PASS  mutants      2 of 2 items passed, 558 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rsu_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top's ECO stopped after 2 s, because the patch rule stamped the
patched RTL's synthesis without naming it as a prerequisite, so nothing
had built it in a fresh clone (``stamp: build/eco/flow/colugo_rsu/synth/synth.v
is missing``), and every step on the changed top failed after it. Commit
61645c2 names it. ``make eco-top`` in the same clone with that fix built
the changed top with main's MD5 sum (``0eec729aba6aa79d91a18b27a3ae3cc5``).
The run is not a release run in one piece; release 1.2's release run is
r18.

The top's whole sign-off with ``--release`` then ran in that clone from
16:27 to 17:42, at 10 threads. Every check passed but ``mutants``, which
failed as the run without the extra benches foretold::

    FAIL  mutants      1 of 2 items passed, 1007 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
            note: survivor 27 (all): .../rsu_spad_bank.sv:91: 'reset || clock_gate_force || read_valid_next' stuck at 1, in the logic of u_bank0.sram_clock_on_q
    PASS  frozen       6 of 6 items passed, 760 s
    PASS  slack        36 of 36 items passed, 1990 s
    PASS  drc          3 of 3 items passed, 2456 s
    PASS  routing      6 of 6 items passed, 4176 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL colugo_rsu (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults
