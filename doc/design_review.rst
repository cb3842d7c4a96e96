Colugo-RSU design review
========================

The plan was reviewed before design work, against the requirements only, in
two rounds. Each finding is a failing case worked through the plan. The
table gives the case, its severity, the fix now in the specification and the
test or run that covers it. High means a wrong result, lost data or a hang,
and Medium means a missed limit of the specification (latency, throughput,
timing or area).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - u32 add inclusive scan of all ones with lane 4 inactive and segment
       starts at lanes 0 and 4: L0 returned x5 without a segment flag, so
       lane 31 read 31 instead of 27.
     - High
     - The combining operator is defined completely: s = a.s or b.s, b wins
       when b.s is set, and an empty side passes the other through.
     - ``test=ops`` warps 0 to 49, every result bit against the
       model
   * - 2
     - At LANES_PER_TILE = 1 lanes 0 and 8 both mapped to slot 0 of bank 0,
       so a spill lost one of them.
     - High
     - Slot = n x (L div 8n) + (L mod n).
     - ``test=scratchpad`` warps 0 to 23 at LANES_PER_TILE = 2.
       Not yet covered at 1, for which the RTL is not written, so only the
       model runs that map.
   * - 3
     - Reads and writes met on a bank: the even and odd phase rule broke for
       chained FP32 spills, after a stall, and for the fill read before
       beat 0.
     - High
     - The bank wrapper gives a read the cycle, holds the write one cycle and
       forwards a held row to a read. The specification proves that the
       holding never overflows.
     - ``test=stalls`` seeds 1 and 2 (random fill and spill
       traffic, random stalls, chained FP32 spills), with the
       one-access-per-bank assertion of ``rsu_spad_bank``
   * - 4
     - Flush to entry 40 at cycle 0 and fill from 40 at cycle 2: result
       valid about 49 cycles after the fill's transfer, over the limit of 28.
     - Medium
     - The fill is held before its transfer (``operand_ready`` low), and the
       specification states the spill-to-fill distance (24 cycles without
       stalls) and the longest hold (24 cycles).
     - ``test=scratchpad``: fills presented 1 to 27 cycles after a lone
       spill, and behind two spills of one entry, must be
       transferred exactly at A+24 (or at the second edge after
       they are presented, if later), and every held fill must
       keep a latency of 24. The release is checked exactly only
       without stalls and spill delays, and a fill behind a flush
       has bounds only.
   * - 5
     - Two FP32 chains alternating got one warp every 8 cycles per chain.
     - Medium
     - Two warp registers in the staging, beats of the other warp fill the
       FP32 carry gaps, and the result side holds beat 0.
     - ``test=chains`` warps 82 to 105, and ``test=workload``
       phase D (fp_two_chain_interval 2.000)
   * - 6
     - A totals flush between two passes of chain 0: the second pass got the
       first pass's total combined with the flush's data.
     - High
     - A flush uses only ``kind`` and ``entry``, leaves the sequencer alone
       and makes no result transfer. The specification states the stage at
       which it reads the totals.
     - ``test=scratchpad`` warps 237 to 269 (a flush between
       chained passes, totals captured before and after a flush)
   * - 7
     - NaN replacement altered bitwise f32: or of 0x7F800000 and 0x00000001
       gives a NaN pattern, and xor of 0x7FC00001 was changed at entry.
     - High
     - Replacement applies to f32 add, min and max only.
     - ``test=ops`` warps 202 to 218
   * - 8
     - Power-up with a stale valid bit and ``result_ready`` low: every clock
       gate was off, the synchronous reset never cleared the bit, and a warp
       that was never transferred came out.
     - High
     - Reset forces every clock gate on.
     - ``test=reset_both`` (result_ready low through the power-up reset
       and 64 cycles after it), and ``make xprop`` (no control
       output unknown after reset, in four states). A random start
       state is real only in the sign-off's netlist runs, and
       ``test=scratchpad`` from a random start fails at time 0 on
       the tile assertion ``a_l0_in_step``, which is not yet
       resolved.
   * - 9
     - The kit's model of ``fakeram_256x128`` ORs each write into the stored
       word: a spill over old data stored the OR, and X after power-up never
       cleared.
     - High
     - The project's own model of the macro with a plain write, named for
       every simulation. Figures that rest on the typical-only timing view
       are marked as estimates.
     - ``test=scratchpad`` warps 270 to 293, overwrite with fewer
       ones and read back, on the project's SRAM model
   * - 10
     - An f32 first = 1 pass followed by a u32 first = 0 pass on the same
       chain, and a stall between two beats of a chained FP32 pass: L5 used
       the old carry.
     - High
     - A pending bit on each chain context, spacing counted in working
       cycles, and an assertion that L5 never reads a pending carry.
     - ``test=chains`` warps 0 to 5 and 106 to 141 (format
       changes, first = 1 after FP32), in ``test=chains`` and both
       ``test=stalls`` runs with every stall position of
       FP32-chain warps, and the sequencer's assertion that L5
       never uses a pending carry
   * - 11
     - The carry broadcast crossed the block in one cycle: 370 um from the
       east band to tile 0 plus 550 ps of logic came to 953 ps.
     - Medium
     - Every tile registers the carry at its input. The latency counts the
       stage and is now 24 cycles.
     - run r04 (top placement, SS, ideal clocks): no path from the
       sequencer into a tile fails; the carry unit's worst path has
       +18.0 ps. After the clock tree and routing (run r10), the
       top's sign-off slack check, tiles by their views, fails no
       path (worst setup +8.6 ps at SS over all endpoints), and
       flat timing with the routed tiles fails none (worst +1.2 ps).
   * - 12
     - A 215 um link with 550 ps of logic met 889 ps only at zero skew.
     - Medium
     - At most 450 ps of logic after a tile input, and the eight tile clock
       pins within 20 ps of each other.
     - partly: the tile port budgets (390 ps in, 714 ps out) at
       ``make place-tile``, 400 to 420 ps of logic after a link
       input and 42.5 ps of worst slack on ideal clocks. Flat timing
       of the placed top with the placed tiles (run r04) fails no
       link or fill input. After the clock tree (run r10) the eight
       tile clock pins lie within 17.4 ps of each other, and flat
       timing of the routed top with the routed tiles fails no
       path in func or shift at SS, TT or FF.
   * - 13
     - ``operand_ready`` could not come from the south band: 300 um from the
       ready copies to the north edge left no time within 355 ps.
     - Medium
     - ``operand_ready`` is a north-band register whose next value does not
       depend on ``result_ready``, and the north-band ready copy is loaded
       straight from the pin.
     - run r04: ``operand_ready`` has +35.3 ps at the top's
       placement (SS, ideal clocks), with the ``result_ready`` pin
       in its cone (a slot that frees at the next edge). After the
       clock tree and routing it is timed with every other port
       path in the top's sign-off slack check (run r10, no path
       fails, worst +8.6 ps); its own slack was not extracted.
   * - 14
     - 400 x 300 um could not hold 54%: 66,000 um2 of tiles, SRAMs and top
       cells need about 122,000 um2 of core.
     - Medium
     - First outline 410 x 308 um, tile about 56 x 118 um and at most 70 um
       wide. Derived again from the first synthesis: tile 39.5 x 119.9 um,
       outline about 369 x 278 um.
     - partly: the tile at 58.0% after its floorplan and 58.8%
       after placement (``make place-tile``, ``make
       ci-floorplan-check``). The top, derived again from the real
       tile at 368 x 277 um, is at 54.0% after its floorplan and
       55.5% after placement, with channels of 11.7 and 11.9 um
       (run r04). Routed (run r10), the flow measures 64.9% in the
       tile and 57.6% at the top.
   * - 15
     - ``wd_in`` driven straight from tile registers missed the SRAM's 55 ps
       of hold at FF by about 18 ps on 1,024 nets.
     - Medium
     - An early SRAM clock tap of about 40 ps, and the remaining hold
       buffers counted in the cell estimates.
     - run r10: the SRAM clock pins arrive 32.2 to 44.1 ps ahead
       of the mean top register, and hold into the SRAMs has
       +12.4 ps at FF over all 1,104 input pins (the flow's final
       report); the top's sign-off slack check fails no hold path
       (worst +5.4 ps at FF).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - Interleaved warps that name the same chain: the staging holds A (f32,
       chain 0, first = 0) and B (u32, chain 0, first = 1). B0 filled A's
       carry gap, both updated context 0 on the same edge, and A1 could get
       B0's total.
     - High
     - Beat 0 of a warp waits until every older warp with the same chain has
       issued its last beat, even with first = 1 (R2). When a one-cycle and
       a two-cycle update land together, the one-cycle update is the newer
       and wins.
     - ``test=chains`` warps 126 to 129, 112 to 114 and 139 to 141
       (an f32 chain followed directly by a new scan on the same
       chain), also under random stalls in both ``test=stalls``
       runs
   * - 17
     - ``operand_ready`` saw the descriptor a cycle late for one warp in
       every two cycles, so either the rate fell to one warp in three cycles
       while a spill was in flight or a fill was taken unchecked.
     - High
     - The next value of ``operand_ready`` is computed from
       ``operand_valid`` and ``operand_desc`` at the pins (the 355 ps input
       delay leaves about 500 ps for the entry comparison), and ready rises
       only for a presented and checked warp.
     - ``test=workload`` phase A (back-to-back fill and spill of one
       entry per warp with chained INT32 scans), warp_interval
       2.000. The bench also checks that ``operand_ready`` rises
       only for a presented warp. The top's synthesis estimate left
       -74 ps on ``operand_ready_q``; after placement it has
       +35.3 ps (run r04, ideal clocks).
   * - 18
     - The unit hung when the crossbar raised ``result_ready`` only after
       ``result_valid``.
     - High
     - Stall only when ``result_valid`` is 1 and the sampled ready is 0.
       ``result_valid`` is replicated beside each ready copy.
     - ``test=stalls`` seed 2 (result_ready raised only after
       result_valid)
   * - 19
     - Empty pass totals became real operands in the totals recipe:
       minimumNumber(NaN, +inf) is +inf, and -0.0 plus an empty total's
       +0.0 is +0.0.
     - High
     - The specification requires the final pass to clear
       ``operand_active`` for each lane whose pass total was empty.
     - ``test=scratchpad`` warps 306 to 393 (the recipe against
       one chain over the same warps, with fully inactive warps,
       and the final pass with and without the empty lanes
       cleared)

The reviewers also worked these cases and found them sound: the prefix
network's coverage of every lane, segments that start at the beat boundary,
the reduce mask, the INT32 carry loop at full rate, a lone FP32 chain at
four cycles, f32 first = 1 at full rate, the result register under a
one-cycle drop of ready, the latency sum, the two-cycle FP32 loop timing,
the stall paths to the gates, the pin counts, the M7 crossing and the
capacity of the middle channel, idle power and the IR split.

Review of the release 1.1 changes
---------------------------------

The plan's sections on top routing over the tiles and on the SRAM clock
gates were reviewed against the requirements and the plan, with the kit's
layer, capacitance and cell data. The fixes are in the plan. Both changes
are built in release 1.1, and the last column names the test or run that
covered each case: r15 for the layouts, r16 for the release build.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - A spill's last beat meets a read of the same bank in cycle k-1 and
       is held. An enable register loaded only from the next read, the tag
       stage before the output stage and the stall term is 0 in cycle k,
       so the held write gets no clock edge and a later pass reads a stale
       partial.
     - High
     - Load the enable from the next state of every access term, including
       the bank's next ``held_valid_q`` and the output stage's spill last
       beat without a stall term, and OR the local ``held_valid_q`` into
       the gate.
     - ``tests/unit/spad`` (in CI): the access assertion on every bank, the
       directed held-write case reached at all eight banks, and the
       assertion seen failing with the held terms left out; passed again in
       r16's ``make signoff``. The SRAM access proof (tests/formal, in CI)
       covers every input sequence after a reset on both releases' RTL,
       and finds a miss with the read or the spill terms left out
   * - 21
     - A small gate on release 1.0's early tap adds about 49 ps at SS and
       26 ps at FF before the SRAM clock pin. The 40 ps lead drops to about
       14 ps at FF and the SRAM inputs miss hold by about 4 ps.
     - Medium
     - Take the gate (``ICGx5``) off the tree before it is built, hang it
       after the tree on the net that gives the pin its lead with the delay
       through the gate counted, size it among the ``ICG`` cells, and report
       the lead at SS and FF and SRAM input hold at FF on extracted wires.
     - Run r15: the gate replaces the tap buffer, is hung after the tree and
       sized, and the final stage reads a lead of 30.3 to 40.0 ps at SS and
       16.3 to 22.7 ps at FF, and SRAM input hold of +10.8 ps at FF on
       extracted wires. Run 6, the release layout, reads 29.1 to 40.9 ps at
       SS, 17.9 to 23.7 ps at FF and +15.2 ps of SRAM input hold, and
       sign-off's hold check passed on it in r16 (worst hold +8.2 ps at FF)
   * - 22
     - A top M6 wire on the stripe's edge track runs 0.032 um from a tile
       M6 wire for 39.5 um: 4.3 fF that neither SPEF holds, up to 22 ps on
       a BUFx2-driven tile net against the tile's setup margin.
     - Medium
     - The top routes on the inner 38 of 40 tracks, keeps its clock tree
       out of the stripes, the tile is extracted with the stripes filled by
       grounded M6, and both levels keep 10 ps of setup margin against the
       switching part.
     - Run r15: the tile is extracted with 840 grounded stripe tracks (+12.5
       ps setup at SS) and the top's routed repair keeps 15 ps. The clock
       tree is not kept out of the stripes: 936 um of clock M6 crosses the
       tiles in r15 and r16, at least 0.176 um from any tile wire. Routing
       the clock on M4 and M5 from the built tree missed setup by 86 ps
       (r16, experiment). Sign-off passed at both levels in r16
   * - 23
     - With a 12 um middle channel the row pitch of 131.88 um is 2.28 um off
       the 5.4 um strap grid, so the top's M6 straps cut 13 of the 40
       tracks of every south-row stripe.
     - Low
     - Middle channel of 9.72 um (row pitch 129.6 um), and a floorplan check
       that every tile's offset from the top's M6 grid is a multiple of
       5.4 um.
     - ``make stripe-check-top`` and ``make stripe-check-top-bad`` in
       ``make signoff``; the check fails on release 1.0.1's floorplan and on
       the doctored copy (r15), and passed on the release build (r16)
   * - 24
     - The idle saving of the SRAM gates is the SRAM model's flat energy per
       clock edge, and the specification's idle limit counts standard cells
       only.
     - Low
     - The plan marks the saving as a model estimate, and the power report
       gives standard-cell power apart from the SRAMs.
     - The power report of the release 1.1 build (r16): standard cells
       2.626 mW idle against 147.289 mW at full load at TT, SRAMs
       1.031 mW idle, marked as a model estimate
   * - 25
     - The access assertion fires only on a missing edge; an enable stuck
       at 1 passes every test.
     - Low
     - Directed cases for each way ``ce_in`` rises, and an assertion that no
       gated edge occurs after two idle cycles of the workload's idle
       window.
     - ``tests/unit/spad`` (in CI): directed cases for each way ``ce_in``
       rises, the idle assertion in the locked workload, seen failing on an
       enable stuck at 1; sign-off runs a variant bound to the top's ports and
       the SRAM models as an extra bench, which catches a gate's test enable
       inverted (27 of 30 mutants; 26 of 30 by the locked bench alone, which
       binds at a release, r16)

The review also worked these cases and found them sound: the tile's M6
tracks after the stripes (about 741 left against 78 used), the top's access
to the stripes through the gaps, channels and over the SRAMs, the M7 grid
and its vias, IR drop of both levels with unchanged grids, setup and hold of
the registered enable at the gate, long stalls and a reset in the middle,
scan with the gates forced on, and the four-state reset of the gate's
latch.


Review of the release 1.2 change
--------------------------------

Release 1.2 is an engineering change on release 1.1's layout. Its reasons
are rows 26 to 28, and the plan's sections on the change and on spare cells
were reviewed against the requirements and the plan with the kit's data.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 26
     - ``MODE.clock_gate_force`` reaches every clock gate but the eight
       SRAM gates of release 1.1. An SRAM enable that misses one access
       term gives a later pass a stale partial, and setting the force from
       the ring does not cure it, because the SRAM still sees no edge in
       that cycle.
     - High
     - The synchronized force bit enters each bank's registered next
       enable, so that with the bit set every SRAM sees an edge in every
       cycle. ``ce_in`` keeps the access terms alone, so no access is
       added (eco/sram_clock_force.patch).
     - ``tests/unit/spad`` ``make eco`` (in CI): with the force set every
       SRAM clock rises in every cycle and ``ce_in`` rises only for an
       access, set and cleared by ring writes in the idle window and in
       the chained workload with every result equal to the model's; seen
       failing with the force term left out and with the force driving
       ``ce_in``
   * - 27
     - Neither level holds spare cells, so a one-gate fix found after the
       base layers are fixed needs new placement.
     - Low
     - Spare clusters at both levels (plan, Spare cells): 208 cells in the
       tile, 546 at the top, each about 1% of the level's cells, in free
       sites of release 1.1's layouts.
     - ``make eco-tile-check`` and its bad cases; the frozen check of both
       levels' sign-off for release 1.2
   * - 28
     - The mutant draws stand at their bars: at the top 26 of 30 by the
       locked bench (two FP32 format compares, a tile stage gate's test
       enable inverted, bank 0's SRAM gate test enable inverted), in the
       tile's control draw 14 of 20 (stages clocked in a cycle with no
       beat).
     - Low
     - Better tests beside the locked bench, which sign-off runs as extra
       benches, or a written proof that a survivor is equivalent.
     - ``tests/mutants`` and the extra benches of ``signoff/eco/``
   * - 29
     - The change's only effect is an extra SRAM edge with ``ce_in`` at 0,
       which no result shows, so a build that drops the force term passes
       every test of release 1.1. The release 1.1 idle assertion also fires
       in any run that sets the force while the unit is idle.
     - Medium
     - Directed force tests beside the locked bench, and the idle checks
       made aware of the force window by a test patch in ``eco/``
       (``eco/spad_idle_force.patch``), applied to a copy.
     - ``make -C tests/unit/spad eco`` and ``eco-all`` on the patched RTL
       (in CI); the force tests fail on release 1.1's RTL and on ``ce_in``
       taking the force
   * - 30
     - The OR2 in front of each enable register sits on the access terms'
       paths too, among them the path from the operand pins through the
       accept term, and each tap loads a locked buffer of the force tree,
       which also drives a tile's ``clock_gate_force`` pin.
     - Medium
     - Each OR2 starts beside its register, and the slack of the change's
       paths is reported after the final stage
       (``reports/eco_paths.txt``).
     - ``make eco-top``: operand pins to the enables +30.3 ps setup at SS
       (release 1.1 +57.0 ps), +82.9 ps hold at FF; force to the tiles'
       force pins +87.6 ps setup (+123.5 ps), +100.5 ps hold; force to the
       enables +378.8 ps setup, +53.5 ps hold
   * - 31
     - The specification gives the SRAM enable without the force, an edge
       "at no other time" and the force from the third edge in working
       cycles only.
     - Low
     - The specification gives the release 1.2 enable, the edge in every
       cycle while the force is set, stalled or not, from the fourth edge
       (the fifth after metastability).
     - ``doc/interface.rst``
   * - 32
     - The spare flop has no scan input, and one cluster cannot build a
       scanned register with a load enable and a reset (two AO22 and three
       inverters).
     - Low
     - None in release 1.2. The chain scripts and the scan shift check take
       every scan flop for a chain flop, so a scan flop as a spare would
       need an exception in both. A fix that needs a scanned register uses
       two clusters and stitches the flop into a chain.
     - Listed in the integration notes' known limits
   * - 33
     - The reach cost counts only the wire to the cluster, not the
       spare's own delay (an ``AO22x1`` about 25 ps at SS).
     - Low
     - The plan counts both, about 70 ps for a fix at the full reach.
     - ``doc/plan.rst``, Spare cells
   * - 34
     - A repair that resizes or rebuffers a start cell in place passes the
       check that no start cell moved.
     - Low
     - The top's stage also counts the start cells that repair resized,
       and the frozen check keeps placement and the clock tree.
     - ``make eco-top``: 0 start cells moved, 0 resized
   * - 35
     - With every start cell locked and the gaps filled, the new gates
       have no free sites.
     - Low
     - Fillers give way where a new cell needs their sites, and are laid
       again after the repair.
     - ``make eco-top``: 0 placement faults, 0 router markers
   * - 36
     - The final netlists hold spare flops and gates that neither
       synthesis has, which an equivalence or timing check could fail on.
     - Low
     - Spare outputs are open and inputs tied, so sign-off's equivalence,
       RTL and constrained checks see no observable difference.
     - Sign-off of both levels for release 1.2
   * - 37
     - A fix that cuts a spare off a tie net chained through several pins
       leaves the pins further along floating, and a cluster has no tie-high
       cell.
     - Low
     - The plan asks a fix to route the tie net again to the pins that stay
       on it. A constant 1 comes from one of the cluster's inverters.
     - ``doc/plan.rst``, Spare cells
   * - 38
     - A rebuilt start database that differs from the recorded release
       would be patched and then checked against itself.
     - Low
     - Each level's ECO stage stops unless the rebuilt final DEF has the
       release's MD5 sum.
     - ``make eco-tile``, ``make eco-top``

Review of release 2.0
---------------------

Release 2.0 lays the top out again from its RTL, with release 1.2's change
folded in. Its RTL form was chosen against row 30 before the plan's
release 2.0 section was reviewed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - Release 1.2's force term is ORed into the next value of each SRAM
       enable register, so it adds a gate on the access terms' paths,
       among them the path from ``operand_valid`` through the accept term.
       That path set the top's worst setup (+41.3 to +30.1 ps) and the
       flat worst (+27.4 to +12.8 ps) in release 1.2, for a mode bit that
       is static while it matters.
     - Medium
     - Each bank registers the force in a flop of its own
       (``clock_force_q``) and ORs it after the enable register, which
       takes the access terms alone again. The force reaches the SRAM
       clock at the same edge as in release 1.2, and ``ce_in`` keeps the
       access terms alone.
     - ``make -C tests/unit/spad all`` (in CI): the force runs pass, and
       fail with the force term left out, with the force on ``ce_in``,
       and with the force a cycle early or late; ``make sram-access`` and
       ``sram-access-bad`` (in CI)

The plan's release 2.0 section was then reviewed by a reviewer with no part
in it, against the requirements and run r19's layouts. Rows 40 to 50 are
its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 40
     - Leaving the input ports out of the hold repairs before routing
       called a command that the layout tool lacks and stopped the tree
       stage; the tool's own command to take the exception off takes the
       constraints' hold exceptions on the reset and scan enable ports too.
     - Medium
     - The exception is taken off with the timer's command for it and the
       constraints are read again at once.
     - r19 runs 10 and 11 (the setting on by default)
   * - 41
     - The routed repair evened the tile clock pins only towards the
       latest pin, which left the tile registers about 20 ps behind the
       top's mean; flat timing then started every port 15.4 ps later than
       the top's own timing, and its worst setup was +1.0 ps (run 8).
     - Low
     - A delay buffer may leave at most 40 ps of slew at the pin that it
       times, so no weak buffer slows a tile's tree, and flat timing runs
       on every layout. The aim of the routed evening is not changed.
     - r19 run 10: tile clock pins 9.2 ps apart, flat setup +18.8 ps
   * - 42
     - The root buffer stood 90.9 um from the ``clk`` port in the final
       layout: a repair moved it after the tree stage.
     - Low
     - The trunk and tap buffers are fixed in place once legalized.
     - r19 run 10: root 2.2 um from the port in the final DEF
   * - 43
     - The SRAM clock lead is aimed against the mean top register, but the
       bank's own ``held_word_q`` registers launch into the SRAM too and
       set its hold: bank 7 had +2.2 ps at FF, with no lead left after
       pessimism removal.
     - Low
     - None yet. Hold into the SRAMs is met and reported at the final
       stage; the aim against the launching registers is open.
     - Open; final stage's SRAM hold figure
   * - 44
     - No spares are placed at the top in release 2.0's flow.
     - Low
     - None yet: a spare stage after detailed placement, with release
       1.2's kind, share and grid, is open.
     - Open
   * - 45
     - Detailed routing did not hold the clock to M2 to M5 (four M6
       segments of 0.096 um beside the south tiles), and the check failed
       only on wire over the tiles.
     - Low
     - The top's detailed routing stage applies the clock layers, and the
       check fails on any clock wire above M5.
     - ``make clock-wire-top`` and ``clock-wire-top-bad``
   * - 46
     - The tree builder took SLVT cells, up to ``BUFx24``, for all 548
       cluster buffers of the gated trees, against the LVT clock tree.
     - Low
     - The builder is given the LVT clock buffers for every level, and the
       built tree is held from repair.
     - r19 run 11
   * - 47
     - The south tiles' delay buffers stood at the tile's origin, 59.6 um
       below the clock pin, so their nets ran to the band and back.
     - Low
     - A delay buffer is placed at the box of the pin that it drives.
     - r19 run 10
   * - 48
     - One leaf clock buffer of a region tree drove nothing.
     - Low
     - Clock buffers without a load are taken out after the gates are
       hung on their taps.
     - r19 run 10: one buffer taken out
   * - 49
     - The link and port budgets leave out derate on the unshared clock
       paths (about 23 ps on the worst tile-to-top path, about 43 ps on
       port paths, which get no pessimism removal), and insertion delay
       grew by about 75 ps against release 1.1.
     - Low
     - The plan states the insertion delay and the derate on port paths;
       flat timing, which counts both, runs on every layout.
     - ``doc/plan.rst``, Release 2.0
   * - 50
     - The section cited runs and figures that had no record, ten regions
       where one half had no sink, and a flat skew read on release 1.1's
       tile database.
     - Low
     - Run record r19 gives every run; the section is corrected; flat skew
       reads release 1.2's tile database.
     - ``runs/r19-release-2.0-layouts.rst``
