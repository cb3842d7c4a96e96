r13: release 1.0.1, hand-off views that chip integration can use as delivered
=============================================================================

Release 1.0 (r12) was signed off, but four of its hand-off views would have
been sent back by chip integration: the abstracts covered their own pins,
the SS timing model of the top gave ``clk`` a minimum period above the
clock, the delivered ``shift`` constraints left most registers untimed in a
plain timer session, and the GDS files of two builds differed. Release
1.0.1 fixes these at their cause and keeps both layouts to the byte.

Abstracts
---------

``write_abstract_lef -bloat_occupied_layers`` blocks every layer that a
level uses over its whole outline, pins included. The new check
(``scripts/handoff_check_lef.py``) on r12's delivered abstracts::

    check_lef: colugo_rsu.lef:18: colugo_rsu pin clk M4 0 141.216 0.084 141.24 lies under an obstruction
    check_lef: colugo_rsu.lef: 2273 of 2273 pin shapes lie under an obstruction of their layer
    check_lef: rsu_tile.lef:18: rsu_tile pin beat_active[0] M5 13.632 119.796 13.656 119.88 lies under an obstruction
    check_lef: rsu_tile.lef: 683 of 683 pin shapes lie under an obstruction of their layer

The flow keeps its own abstracts, which the top's layout reads, and the
delivered ones are made from them (``flow/abstract_access.py``): each pin is
cut out of its layer's obstruction with the layer's minimum spacing around
it, and on the top's M8 and M9 only the shapes that are not pins stay
blocked, taken from a second abstract written without blockage in the same
session. The tile's M6 stays blocked but for the supply pins, because the
tile routes signals on M6 and was extracted with nothing beside them.
Outside the obstructions both files equal the writer's, which the check
compares line by line.

.. list-table:: Obstructed area in um2 (r12 against r13)
   :header-rows: 1

   * - Layer
     - Tile, r12
     - Tile, r13
     - Top, r12
     - Top, r13
   * - M4
     - 4,673.9
     - 4,670.1
     - 101,871.3
     - 101,870.8
   * - M5
     - 4,673.9
     - 4,672.7
     - 101,871.3
     - 101,854.4
   * - M6
     - 4,673.9
     - 4,102.5
     - 101,871.3
     - 101,871.3
   * - M8
     - not used
     - not used
     - 101,871.3
     - 31,525.8 (55 straps)
   * - M9
     - not used
     - not used
     - 101,871.3
     - 0

Timing models
-------------

The models of r12 were written from the functional constraints without case
analysis and derates but with the clock uncertainty. With ``scan_en`` free
and the tiles' scan outputs no longer held at 0, the model timed the scan
path from ``u_tile0/scan_out[0]`` through fifteen buffers into
``u_staging.g_slot[0].data_q[507]/SI`` at the functional period, 33.7 ps
short, which write_timing_model publishes as a minimum period of 922.7 ps.
That path is false in ``func`` and has 5 ns in ``shift``. The new check
(``scripts/handoff_check_lib.py``) on r12's views::

    minimum period: clk 922.7 ps exceeds clk at 889.0 ps (margin -33.7 ps)
    minimum period: .../colugo_rsu/colugo_rsu.SS.lib FAILED on 1 clock pins

Each level now gets a model for each mode and corner, written from that
mode's constraints without the input drivers and the clock uncertainty, so
the case analysis, the derates and the built tree stay in. The top's model
reads the tile's model of the same mode and corner and sets a derate of 1.0
on it. The flow's own tile models, which the top's layout reads, are
unchanged.

.. list-table:: Minimum period of ``clk`` in ps (r12 models against r13's)
   :header-rows: 1

   * - Model
     - SS
     - TT
     - FF
     - Clock
   * - top, r12 (one model)
     - 922.7
     - 628.0
     - 519.1
     - 889
   * - top, r13 func
     - 855.9
     - 648.9
     - 537.4
     - 889
   * - top, r13 shift
     - 960.4
     - 648.9
     - 537.4
     - 5,000
   * - tile, r12 (one model)
     - 808.2
     - 579.7
     - 460.5
     - 889
   * - tile, r13 func and shift
     - 828.8
     - 587.9
     - 463.5
     - 889 and 5,000

The insertion delays that the top's models publish for ``clk`` and
``ring_clk`` are r12's to 0.1 ps, so the clock tree paths come out without
the derates.

Shift constraints
-----------------

The ``shift`` constraints held ``scan_en`` at 1 on the port. The kit's
clock gates have a falling ``GCLK`` arc whose condition holds when the test
enable is 1, and the timer then disables the unconditioned arc that carries
the rising edge, so no register behind a clock gate is clocked. Sign-off
times them, but a fresh timer session with the delivered netlist and views
does not. The endpoint check on r12's delivered ``shift`` constraints, read
at SS::

    handoff: 6293 unconstrained endpoints                      (tile)
    endpoints: ... FAILED, 6293 of 6293 unconstrained endpoints have no reason
    handoff: 15768 unconstrained endpoints                     (top)
    endpoints: ... FAILED, 15768 of 15768 unconstrained endpoints have no reason

The constraints now walk ``scan_en`` through its buffers and inverters (into
the tiles when read flat) and hold each load at the value that ``scan_en``
at 1 gives it, except the clock gates' test enables, which the port then
reaches alone and which are timed from it. In the top that is 9,766 pins at
1 and the two inputs behind the reset synchronizer's inverter at 0; in the
tile, 3,004 pins. A first version that freed the port and cut its paths by a
false path left the test enables unconstrained, which sign-off's
``constrained`` check would refuse, and was dropped before any run.

The final stage read the ``shift`` constraints on top of the functional
ones. Shift is now timed after the final stage in a session of its own
(``flow/mode_timing.tcl``), which also writes the delivered constraints.
The final stage's session of r13 gives for ``shift``: the top +338.8 ps of
setup at SS and +5.0 ps of hold at FF, with the 11 reserved descriptor
ports as its only unconstrained endpoints; the tile +2,212.2 ps and +6.8 ps
with none. Every read of the delivered constraints in a fresh session, both
modes at SS, TT and FF, has no unconstrained endpoint.

Flat timing's unconstrained endpoints
-------------------------------------

The 11 endpoints that ``make flat-timing-routed`` reported in every mode
and corner of r12 are the ports ``operand_desc[21]`` to
``operand_desc[31]``, the reserved descriptor bits, which no logic reads.
They cannot be constrained without logic that reads them. The constraints
now give the reason on an ``unconstrained`` comment line, the integration
notes repeat it, and flat timing fails on any endpoint without such a
reason. In r13 it passed with these 11 in each of its six sessions.

GDS
---

The GDS files are written without time stamps (the merge's write option),
and the top's merge is stamped with the content of the tile's GDS and LEF
and the SRAM LEF instead of their dates. On a copy of r12's build::

    # touch build/rsu_tile/final.gds; make gds-top
    (nothing to do)
    # tile GDS replaced by release 1.0's (same shapes, other time stamps); make gds-top
    stamp: build/colugo_rsu/gds.key changed
    == colugo_rsu: GDS
    # tile GDS restored; make gds-top
    stamp: build/colugo_rsu/gds.key changed
    == colugo_rsu: GDS

The merged top came out with the same MD5 each time, since the two tile
files differ only in their time stamps. The delivery of r13 and that of a
second build of the same code (a copy of r12's build with the tile's back
end from its clock tree and the top from synthesis run again) are equal in
all 28 files by SHA-256, the GDS files included.

The run
-------

``make signoff`` ran once, in one piece, on 2026-12-24 and 25 from 23:09 to
01:29 in a fresh clone of commit 52af9e2 with an empty build folder, at 4
threads. The final DEFs of both levels have r12's MD5 sums (tile
fac7a39aa7a2..., top 0a9e8b79b52b...), so every layout figure is r12's.

Tile, ``signoff run -j 4 signoff/rsu_tile.toml --release``::

    PASS  slack        30 of 30 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS rsu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top, ``signoff run -j 4 signoff/colugo_rsu.toml --release``::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS colugo_rsu: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup and hold, IR drop, power, coverage and mutants are r12's to the last
digit: top +8.6 ps setup and +5.4 ps hold, tile +33.0 ps and +6.8 ps, IR
1.45% at the top and 0.46% in the tile on the worse rail, top power
239.39 mW. The timed endpoints count the clock gates' test enables in
``shift`` now: 49,252 at the top (49,187 in r12) and 12,634 in the tile
(12,584). The top's figure was recorded again before the run (commit
0d02452, a ``--only timing --record`` run on a copy of r12's layout); the
tile's stays within the record's 2%.

Every check of the project's own passed: scan shift 2 of 2 tile chains and
20 of 20 top chains, four-state reset on RTL and final netlists, flat timing
(+1.2 ps setup at func SS, +3.2 ps hold at FF, the 11 reserved ports as its
only unconstrained endpoints), flat skew, SLVT share 15.56%, idle against
full load 2.16%, the power report, the cell breakdown and ``make handoff``
with every new check. ``make handoff-bad`` was run on the test build, not
in this run, and every check failed on its bad input there.

Not checked: no chip router was tried on the new abstracts, and pins are
opened with the minimum spacing only, where the kit asks 0.072 um beside
wide metal (513 of the top's 2,180 M5 pins and 24 of its 63 M4 pins have
obstruction that close). Routing over the top on M8 and M9 now passes over
its M7 wiring, which its extraction does not see. Both are listed in the
integration notes.
