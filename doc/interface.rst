Colugo-RSU interface
====================

Colugo-RSU is the warp reduce-and-scan unit of the shader core. It accepts
one 32-lane warp of 32-bit operands from the operand collector, computes a
segmented reduction, inclusive scan or exclusive scan across the lanes, and
returns one 32-lane result to the writeback crossbar. A scan longer than a
warp runs as a chain of passes, and the unit keeps the carry from one pass
to the next. A spill scratchpad of 256 vector entries holds partial results
and pass totals between passes.

The unit is built as a top level (``colugo_rsu``) that contains eight lane
tiles (``rsu_tile``) and eight SRAM banks. This document gives everything
that you can see at the ports and registers of both levels, with the rules
that you need to verify them.

Conventions
-----------

Cycles are counted at rising edges of ``clk``. A transfer completes at the
edge at which both halves of its handshake are 1, and the transfer cycle is
the cycle that ends at that edge. Edge A is the operand transfer edge of a
warp, and A+k is the k-th edge after it.

A working cycle is a cycle in which ``stall`` is 0. Every spacing in the
issue rules is counted in working cycles, because the tiles, the sequencer
and the spill path advance only in working cycles.

Lane L of a 32-lane vector is bits 32L+31 to 32L of ``operand_data`` or
``result_data``, and bit L of a 32-bit mask.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Use
   * - ``clk``
     - 889 ps (func), 5 ns (shift)
     - 25 ps, 8 ps
     - Core: staging, tiles, sequencer, scratchpad, result port
   * - ``ring_clk``
     - 4 ns (func), 5 ns (shift)
     - 120 ps, 10 ps
     - Control ring and its registers

In ``func`` the two clocks are asynchronous to each other. Timing is met
at SS (0.63 V, 100 C) for setup and at SS and FF for hold. There are two
modes: ``func``, and ``shift`` with ``scan_en`` at 1 and both clocks at
200 MHz, in phase.

``ring_clk`` may stop outside a reset. The core keeps working, and the ring
resumes with its clock.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 8 12 39

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - west
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - west
     -
     - Core reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - west
     -
     - Ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - west
     -
     - Ring reset, active low, asynchronous at the pin
   * - ``operand_valid``
     - in
     - 1
     - north
     - ``clk``
     - A warp is presented
   * - ``operand_ready``
     - out
     - 1
     - north
     - ``clk``
     - The presented warp is taken at the next edge
   * - ``operand_data``
     - in
     - 1024
     - north
     - ``clk``
     - 32 lanes of 32 bits (ignored for a fill and a flush)
   * - ``operand_active``
     - in
     - 32
     - north
     - ``clk``
     - Active lanes (ignored for a flush)
   * - ``operand_segment``
     - in
     - 32
     - north
     - ``clk``
     - Segment starts (ignored for a flush)
   * - ``operand_desc``
     - in
     - 32
     - north
     - ``clk``
     - Descriptor
   * - ``result_valid``
     - out
     - 1
     - south
     - ``clk``
     - A result is presented
   * - ``result_ready``
     - in
     - 1
     - south
     - ``clk``
     - The crossbar takes a result one edge later
   * - ``result_data``
     - out
     - 1024
     - south
     - ``clk``
     - 32 lanes of 32 bits
   * - ``result_mask``
     - out
     - 32
     - south
     - ``clk``
     - Lanes that carry a result for the warp's kind
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - west
     - ``ring_clk``
     - Ring symbols from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - west
     - ``ring_clk``
     - Ring symbols to the next node
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20 each
     - west
     -
     - Scan chains (see `Scan`_)

Operand pins are placed along the north edge above the tile column that
uses them, and result pins along the south edge below it. The port budgets
are 355 ps on ``operand_*``, 445 ps on ``result_*`` and 2.0 ns on
``ring_*``, as input and output delays in ``func``.

Lane tile ports
---------------

The tile is hardened once and placed eight times (``u_tile0`` to
``u_tile7``). Tile t holds lanes 2t and 2t+1 of each 16-lane beat, so it
sees warp lanes 2t, 2t+1, 16+2t and 17+2t. Every output is driven straight
from a register, except ``result_data``, which is the OR of the L5 lanes and
the flush register (exactly one of them is nonzero for a beat). Every input
feeds at most 450 ps of logic before its first register. An element is 34 bits: bit 33 is the segment flag, bit 32
the empty flag and bits 31 to 0 the value.

.. list-table::
   :header-rows: 1
   :widths: 30 7 8 55

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst``
     - in
     - 1
     - Synchronous reset, active high, from the top's reset pipeline
   * - ``reset_pin_n``
     - in
     - 1
     - The top's raw ``rst_n`` pin. No logic reads it; it only enables the
       tile's assertions, which must stay quiet until a reset has reached the
       tile from a random start
   * - ``stall``
     - in
     - 1
     - Holds every pipeline register, valid bit, carry and totals register
   * - ``clock_gate_force``
     - in
     - 1
     - Turns every clock gate on in working cycles
       (``MODE.clock_gate_force``)
   * - ``tile_index``
     - in
     - 3
     - Strap, tied at the top to the tile number
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - Two scan chains
   * - ``beat_valid``
     - in
     - 1
     - A beat is presented to the tile input register
   * - ``beat_index``
     - in
     - 1
     - 0 for lanes 0 to 15, 1 for lanes 16 to 31
   * - ``beat_kind``, ``beat_format``, ``beat_function``
     - in
     - 2, 2, 3
     - Descriptor fields of the beat, reserved codes already replaced
   * - ``beat_fill``
     - in
     - 1
     - Take the operands from ``fill_data``
   * - ``beat_data``, ``fill_data``
     - in
     - 64 each
     - Lane 2t in bits 31 to 0, lane 2t+1 in bits 63 to 32
   * - ``beat_active``, ``beat_segment``
     - in
     - 2 each
     - Active and segment bits of the tile's two lanes
   * - ``beat_mask``
     - in
     - 2
     - Result mask bits, computed by the staging at accept
   * - ``link_l1_in`` to ``link_l4_in``
     - in
     - 34 each
     - Element from tile t-1, t-2, t-4 and t-1. Where that tile does not
       exist the top ties the input to the empty element {s=0, e=1, v=0},
       and the tile forces s and e again from ``tile_index``.
   * - ``link_l1_out`` to ``link_l4_out``
     - out
     - 34 each
     - Element to tile t+1, t+2, t+4 and t+1
   * - ``beat_total``
     - out
     - 34
     - L4 result of lane 2t+1 (only tile 7's is used)
   * - ``carry_in``
     - in
     - 33
     - Carry {e, v}, loaded into the carry register when a beat enters the
       carry stage
   * - ``total_write_valid``
     - in
     - 2
     - Totals write ports 0 and 1
   * - ``total_write_lane``
     - in
     - 10
     - Two 5-bit totals lanes
   * - ``total_write_value``
     - in
     - 64
     - Two 32-bit values
   * - ``result_valid``
     - out
     - 1
     - The output register holds a beat
   * - ``result_data``
     - out
     - 64
     - Two lanes of the beat
   * - ``result_mask``
     - out
     - 2
     - Mask bits that travelled with the beat

Operand transfers
-----------------

A warp is transferred at an edge at which ``operand_valid`` and
``operand_ready`` are both 1. Once you raise ``operand_valid`` you must keep
it and ``operand_data``, ``operand_active``, ``operand_segment`` and
``operand_desc`` stable until the transfer. You must not wait for
``operand_ready`` before raising ``operand_valid``, because the unit raises
``operand_ready`` only for a warp that it has seen presented and checked.

``operand_ready`` is driven straight from a register in the north band. Its
next value is computed in each cycle from ``operand_valid`` and
``operand_desc`` at the pins and from the unit's own state:

.. code-block:: text

   ready_next = !core_reset & !MODE.accept_hold & operand_valid
                & !operand_ready & slot_free_next
                & !fill_hold(operand_desc) & !chain_hold(operand_desc)

The terms are:

* ``slot_free_next`` is 1 when a warp register is free, or its warp's last
  beat leaves it at this edge or at the next one. The next edge counts only
  if it is a working edge, which the unit knows from ``result_ready`` at the
  pin, because the ready copies sample it at this edge.
* ``fill_hold`` holds a fill behind an older spill or flush of its entry
  (see `Fill after a spill`_).
* ``chain_hold`` holds a warp (not a flush) behind an older warp of the same
  chain whose first beat would not have left its warp register by the next
  edge. Where the presented warp has first = 0 and the older one is an f32
  add, min or max pass, the rule applies to the older warp's last beat
  instead. Such a warp would otherwise wait in its warp register, and that
  wait would add to its latency from the transfer.

The 355 ps input budget leaves about 500 ps for the entry comparison of
``fill_hold`` and the chain comparison of ``chain_hold``. The consequences
are:

* A warp first presented after an idle cycle is transferred at the second
  edge after ``operand_valid`` rises.
* ``operand_ready`` is 0 in the cycle after every transfer, so transfers are
  at least two cycles apart. With ``operand_valid`` held at 1 and a new warp
  presented after each transfer, you get one warp every two cycles.
* A warp can be transferred while the pipeline is stalled if a warp
  register is free.
* ``operand_ready`` is 0 while the core is in reset.

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Bits
     - Field
     - Values
   * - 1:0
     - ``kind``
     - 0 reduce, 1 inclusive scan, 2 exclusive scan, 3 totals flush
   * - 3:2
     - ``format``
     - 0 u32, 1 s32, 2 f32, 3 reserved
   * - 6:4
     - ``function``
     - 0 add, 1 min, 2 max, 3 and, 4 or, 5 xor, 6 and 7 reserved
   * - 8:7
     - ``chain``
     - Chain context 0 to 3
   * - 9
     - ``first``
     - The pass starts its chain (no carry into beat 0)
   * - 10
     - ``fill``
     - Operands come from scratchpad entry ``entry``, not from
       ``operand_data``
   * - 11
     - ``spill``
     - Results go to scratchpad entry ``entry``, and no result transfer is
       made
   * - 12
     - ``total``
     - The pass total is kept in lane ``entry[4:0]`` of the totals vector
   * - 20:13
     - ``entry``
     - Scratchpad entry
   * - 31:21
     - reserved
     - Must be 0. The unit ignores them.

A reserved format or function is executed as u32 add and sets
``STATUS.format_error`` at the transfer (a flush never sets it). The codes are replaced at accept, so the tiles and
the sequencer see only legal codes. A totals flush (kind 3) uses only
``kind`` and ``entry``.

Combining operator
------------------

Every lane enters the network as an element of three parts: a segment flag
s, an empty flag e and a 32-bit value v. A lane whose bit in
``operand_active`` is 0 has e = 1. A lane whose bit in ``operand_segment`` is
1 has s = 1, whether or not it is active.

For a left element a (earlier lanes) and a right element b (later lanes),
a ⊕ b is:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Condition
     - s
     - e, v
   * - b.s = 1
     - 1
     - b.e, b.v
   * - b.s = 0, b.e = 1
     - a.s
     - a.e, a.v
   * - b.s = 0, b.e = 0, a.e = 1
     - a.s
     - b.e, b.v
   * - b.s = 0, b.e = 0, a.e = 0
     - a.s
     - 0, a.v op b.v

A segment start in b therefore cuts off everything to its left, an empty
side passes the other side through unchanged, and an inactive lane keeps its
segment start. Whenever the result is empty, its value is the identity of
the function, at every node:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Function
     - u32
     - s32
     - f32
   * - add
     - 0x00000000
     - 0x00000000
     - 0x00000000 (+0.0)
   * - min
     - 0xFFFFFFFF
     - 0x7FFFFFFF
     - 0x7F800000 (+inf)
   * - max
     - 0x00000000
     - 0x80000000
     - 0xFF800000 (-inf)
   * - and
     - 0xFFFFFFFF
     - 0xFFFFFFFF
     - 0xFFFFFFFF
   * - or, xor
     - 0x00000000
     - 0x00000000
     - 0x00000000

The functions are:

* Integer add wraps modulo 2^32. u32 and s32 differ only for min and max.
* and, or and xor work on the raw 32 bits in every format, f32 included, and
  never alter a NaN pattern.
* f32 add rounds to nearest even, keeps subnormals on input and output,
  overflows to infinity, gives NaN for +inf + -inf, gives +0 for an exact
  zero sum of opposite signs and -0 for -0 + -0.
* f32 min and max are minimumNumber and maximumNumber of IEEE 754-2019, with
  -0 below +0. A NaN and a number give the number, and two NaNs give NaN.
* For f32 add, min and max, every NaN operand is replaced by the canonical
  quiet NaN 0x7FC00000 at the input of every node, before the empty
  selection, and every NaN result is 0x7FC00000. A value that only passes
  through a node is therefore canonical too.

Combining order
---------------

Float sums are not associative, so the network's order is part of the
specification, and the reference model (``model/rsu_model.py``) reproduces
it bit for bit. Each beat goes through six levels. The tile's lanes of beat
b are x0 and x1 (warp lanes 16b+2t and 16b+2t+1), and a neighbour with t-d
below 0 is the empty element {s=0, e=1}.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Level
     - Link
     - Computes in tile t
   * - L0
     - none
     - T(t) = x0 ⊕ x1
   * - L1
     - from t-1
     - I1(t) = T(t-1) ⊕ T(t)
   * - L2
     - from t-2
     - I2(t) = I1(t-2) ⊕ I1(t)
   * - L3
     - from t-4
     - I(t) = I2(t-4) ⊕ I2(t), the inclusive prefix of tiles 0 to t
   * - L4
     - from t-1
     - lane 2t: I(t-1) ⊕ x0; lane 2t+1: I(t-1) ⊕ T(t)
   * - carry stage
     - none
     - Selects the inclusive or exclusive element of each lane
   * - L5
     - none
     - lane k: C(b) ⊕ lane k, with C(b) the carry into beat b

For a reduce or an inclusive scan the carry stage keeps the L4 elements. For
an exclusive scan lane 2t takes I(t-1) and lane 2t+1 takes L4's lane 2t
element, and a lane whose segment bit is set takes {s=1, e=1}. The beat
total is L4's lane 15 element from tile 7, I(6) ⊕ T(7). It is not I(7) from
L3, which combines the same lanes in another order.

The carry is an element with s = 0. Because the operator lets a segment
start win, L5 applies the carry only to the lanes before the first segment
start of the beat. The carries of a pass are:

* C(0) is the chain context for first = 0, and empty for first = 1.
* C(1) is C(0) ⊕ total(0). For first = 1 this is total(0) itself.
* The pass total is C(1) ⊕ total(1), and it is the chain's new context. For
  a reduce or an inclusive scan it equals the value and empty flag of result
  lane 31 bit for bit.

The RTL is written for LANES_PER_TILE = 2 only, and is not built at 1. The
model also supports LANES_PER_TILE = 1, at which a warp has four 8-lane
beats, tile t owns lane t of each beat (warp lanes 8b+t), and L0 disappears.
The levels then compute:

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Level
     - Computes in tile t, beat b, x0 = warp lane 8b+t
   * - L1
     - I1(t) = x0(t-1) ⊕ x0(t)
   * - L2, L3
     - as for LANES_PER_TILE = 2
   * - L4
     - lane t: I(t-1) ⊕ x0
   * - carry stage
     - exclusive: lane t takes I(t-1), or {s=1, e=1} at a segment start
   * - L5
     - lane t: C(b) ⊕ lane t

The beat total is L4's lane 7 element from tile 7, I(6) ⊕ x0(7), and the
carry runs through four beats, C(b+1) = C(b) ⊕ total(b), with C(1) =
total(0) for first = 1.

Examples
~~~~~~~~

The two examples below were printed by the reference model
(``python3 model/rsu_model.py tests/cases/ops.warps.hex --trace 0`` for the
first, where warp 0 of the ops set is this case, and a single f32 warp
stepped through ``rsu_model.Model`` for the second).

A u32 add inclusive scan with first = 1, every operand 1, lane 4 inactive
and segment bits at lanes 0 and 4 gives these elements in beat 0 (s marks the
segment flag and e an empty element):

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 12 12 15 15

   * - Tile
     - T(t)
     - I1(t)
     - I2(t)
     - I(t)
     - Lanes
     - L4 lane 2t
     - L4 lane 2t+1
   * - 0
     - 2 s
     - 2 s
     - 2 s
     - 2 s
     - 0, 1
     - 1 s
     - 2 s
   * - 1
     - 2
     - 4 s
     - 4 s
     - 4 s
     - 2, 3
     - 3 s
     - 4 s
   * - 2
     - 1 s
     - 1 s
     - 1 s
     - 1 s
     - 4, 5
     - e s
     - 1 s
   * - 3
     - 2
     - 3 s
     - 3 s
     - 3 s
     - 6, 7
     - 2 s
     - 3 s
   * - 4
     - 2
     - 4
     - 5 s
     - 5 s
     - 8, 9
     - 4 s
     - 5 s
   * - 5
     - 2
     - 4
     - 7 s
     - 7 s
     - 10, 11
     - 6 s
     - 7 s
   * - 6
     - 2
     - 4
     - 8
     - 9 s
     - 12, 13
     - 8 s
     - 9 s
   * - 7
     - 2
     - 4
     - 8
     - 11 s
     - 14, 15
     - 10 s
     - 11 s

In tile 2 the inactive lane 4 is empty with s = 1, so T(2) takes lane 5's
value and keeps the flag, and every later prefix restarts at lane 4. Lane 4
reports the identity 0. The carry into beat 1 is the beat total 11, beat 1
holds no segment start, and lane 31 reads 27. A node that dropped the flag of
an empty left input would give 31.

An f32 add inclusive scan with first = 1, lane 0 = 2^24 (0x4B800000), lanes
1 to 3 = 1.0 and the rest +0.0, all active, shows the order at work. Tile 0
rounds 2^24 + 1 to 2^24 (a tie to even), while tile 1 sums its two ones to
2.0 first, so I(1) is exactly 2^24 + 2.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lanes
     - LANES_PER_TILE = 2
     - LANES_PER_TILE = 1
   * - 0 to 2
     - 0x4B800000
     - 0x4B800000
   * - 3
     - 0x4B800001
     - 0x4B800002
   * - 4 to 7
     - 0x4B800001
     - 0x4B800001, 0x4B800002, 0x4B800001, 0x4B800002
   * - 8 to 31
     - 0x4B800001
     - 0x4B800002

A left-to-right sum, which rounds at every step, would give 0x4B800000 in
every lane.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Kind
     - ``result_data`` lane L
     - ``result_mask`` bit L
   * - 0 reduce
     - Inclusive value at L
     - 1 for lane 31 and for each lane whose next lane has its segment bit
       set
   * - 1 inclusive scan
     - Inclusive value at L
     - ``operand_active`` bit L
   * - 2 exclusive scan
     - Exclusive value at L
     - ``operand_active`` bit L
   * - 3 totals flush
     - no result transfer
     -

The inclusive value at L combines, in the order above, the active lanes from
the latest segment start at or before L through L. Where the pass has no
segment start at or before L, the chain context for first = 0 is combined in
on the left. The exclusive value at L is the same over the lanes up to L-1,
and it is empty at a lane whose segment bit is set. An empty value is
reported as the identity. Every bit of ``result_data`` is defined, inactive
lanes included, and the testbench checks every bit.

A pass with ``spill`` = 1 writes the 32 values that it would have returned
to its entry and makes no result transfer. A reduce mask is not stored.

Chains
------

Four chain contexts hold the carry between passes. Each context is an empty
flag and a 32-bit value, and it is empty after a core reset. The last beat of
every pass that is not a flush writes the pass total into the context named
by ``chain``, whether or not ``total`` is set. A flush never touches a
context.

A pass with first = 0 takes the context as C(0). The context's bits are
reused exactly as they are, even where the previous pass on the chain had a
different format or function: an empty context stays empty, and a value is
read as a value of the new format. For f32 add, min and max a NaN pattern
left by an integer pass is replaced by the canonical NaN like any operand.

The passes of one chain execute in transfer order (rule R2 below), so a
pass with first = 0 always sees the total of the chain's previous pass.

Issue rules
-----------

The operand staging holds two warp registers and keeps their transfer
order. Each warp spends one cycle in a read stage after its transfer, in
which a fill reads all eight banks (edge A+1), and then issues as two beats,
lanes 0 to 15 first. Beat 0 enters the tiles at A+2 at the earliest. A beat
leaves its warp register for the staging's beat register at the working
edge before the one at which it enters the tiles.

A beat is issued only in a working cycle, at most one beat per cycle, and
the older warp goes first when both warps may issue. A beat updates its
chain's carry unless it belongs to a flush. The update takes two working
cycles for f32 add, min and max (u = 2) and one cycle for every other
function, and for the pass-through of beat 0 of a first = 1 pass (u = 1).

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Condition for a beat to issue
   * - R1
     - Beat j+1 of a warp issues after beat j, and the older warp's last beat
       issues before the younger warp's last beat, so results complete in
       transfer order.
   * - R2
     - Beat 0 of warp X issues only after every older warp with the same
       chain number has issued its last beat, even where X has first = 1.
   * - R3
     - A beat that reads its chain's carry (beat 1, or beat 0 with
       first = 0) issues at least u working cycles after the beat that last
       updated that chain, with u taken from that earlier beat. The chain's
       pending bit is set for those u cycles, and an assertion checks that
       L5 never uses a pending carry.
   * - R4
     - Beat 0 issues no earlier than A+2, after the read stage, whether or
       not the warp is a fill.
   * - R5
     - The last beat of a spill or flush never issues in the working cycle
       right after the last beat of another spill or flush.
   * - R6
     - Beat 0 of a flush issues only after every older warp has issued its
       last beat.

When a one-cycle and a two-cycle update of the same context land on the
same edge, the one-cycle update comes from the newer beat and wins.

The rates that follow from these rules are:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Traffic
     - Transfers
   * - Any mix without FP32 chains, chained INT32 scans included
     - one warp every 2 cycles
   * - f32 add, min or max with first = 1 (single-warp operations)
     - one warp every 2 cycles
   * - Two FP32 chains, or one FP32 chain and other work, interleaved
     - one warp every 2 cycles
   * - One FP32 chain alone (first = 0)
     - one warp every 4 cycles
   * - A new pass that names the chain of the warp just ahead of it
     - waits for that warp's last beat (R2)

Scratchpad
----------

The scratchpad is eight single-port SRAMs of 256 rows of 128 bits
(``fakeram_256x128``), one per tile (``u_bank0`` to ``u_bank7``), each behind
a bank wrapper (``rsu_spad_bank``). Together they hold 256 entries of one
32-lane vector. With n = LANES_PER_TILE, lane L of entry e is stored in the
bank of the tile that owns lane L, at row e, in slot
n x (L div 8n) + (L mod n), bits 32s+31 to 32s of the row.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - LANES_PER_TILE = 2
     - LANES_PER_TILE = 1
   * - Bank of lane L
     - (L mod 16) div 2
     - L mod 8
   * - Slot of lane L
     - 2 x (L div 16) + (L mod 2)
     - L div 8
   * - Beat b of tile t
     - slots 2b and 2b+1
     - slot b

A vector is one row in every bank, so every fill and every spill is exactly
one access per bank. Scratchpad contents survive a core reset and are
undefined after power-up. An entry whose spill or flush was in flight when a
core reset began is undefined afterwards.

Fills
~~~~~

A fill reads row ``entry`` of all eight banks at A+1, whatever the stall. The
wrapper captures ``rd_out`` at A+2 into the fill register of the warp's
staging slot, and the tile takes a beat's ``fill_data`` from ``rd_out`` when
the beat issues at A+2 and from the fill register otherwise. Both the read
and the capture happen whatever the stall, because the SRAM model drives
``rd_out`` unknown in a cycle without ``ce_in``. Each bank also keeps the
lanes of the beat in the staging's beat register in a 64-bit register of
its own, because a stall of two or more cycles can let the next warp's read
replace the slot's fill register before the beat enters the tiles. Only
``operand_data`` is replaced: ``operand_active`` and ``operand_segment`` of a
fill come from the pins.

Spills
~~~~~~

A spill (``spill`` = 1) or a flush writes all eight banks when its last beat
leaves the tile output register, at the working edge I+20 of that beat
(where I is the edge at which the beat entered the tiles). Beat 0's lanes
wait for it in the result side's first-beat hold register of the warp's
slot, which a spill or flush does not otherwise use.

``ce_in`` is 1 for a read, a pipeline write or a held write, and 0 in every
cycle in which the bank's reset is asserted. A pipeline write is gated by
the stall, and a read and a held write are not, so a stall never repeats
or drops an access. A write still held when a core reset starts is
dropped.

Bank write holding
~~~~~~~~~~~~~~~~~~

A write that meets a read on a bank is held for one cycle: the read gets the
SRAM, and the held word is written in the next cycle, stalled or not. A read
of the held row is served from the held word, and a read in the same cycle
as a write to the same row returns the written word. One holding register
per bank is enough:

#. A bank is read only by a fill, at A+1. Transfers are at least two cycles
   apart, so reads are at least two cycles apart.
#. A bank is written at I+20 of the last beat of a spill or flush, in a
   working cycle. By R5 two such last beats are at least two working cycles
   apart, and the pipeline between them advances only in working cycles, so
   two writes are at least two working cycles, and therefore at least two
   cycles, apart.
#. A write held at edge t is written at t+1. At t+1 there is no read, by
   (1), and no new write, by (2). The held write therefore always gets the
   SRAM at t+1, and the holding register is empty before the next write can
   arrive.

A bank thus never sees two accesses in one cycle, which an assertion in the
wrapper checks.

Fill after a spill
~~~~~~~~~~~~~~~~~~

The staging keeps a list of the spills and flushes in flight, at most 13 of
them (11 last beats between the staging's beat register and the tile
outputs, because R5 keeps them two working cycles apart, and two in the warp
registers). A spill or flush joins the list at its transfer. It leaves the
list at the edge I+20 of its last beat, also where a read then holds its
bank write for a cycle. ``fill_hold`` is 1 while the presented warp is a
fill (and not a flush) whose ``entry`` matches an entry on that list that
does not leave it at the current edge. ``operand_ready`` stays 0 while it
is 1. A fill is therefore transferred no earlier than the edge after I+20 of
the last beat of every older spill or flush of its entry, and its read comes
one edge later still. A held bank write is made at the edge after I+20,
before that read, so the fill always sees every earlier write. Its latency
from the transfer is unchanged, and no stall can move the write past the
read.

Without stalls, and with the spill's beats in the tiles at A+2 and A+3, the
spill leaves the list at A+23, the edge of its bank write unless a read
holds it. A fill transferred 24 or more cycles after the spill or flush of
its entry is therefore never held, and one presented sooner is held until
then. The hold is longest for a fill presented right behind the
spill: its transfer moves from A+2 to A+24, 22 cycles later. Each stall
cycle and each working cycle by which the issue rules delay the spill's last
beat add one cycle. With ``chain_hold`` the issue rules delay a last beat by
at most four working cycles (see `Latency`_), so without stalls no fill is
transferred later than 28 cycles after the spill. The testbench checks the
release edge exactly (A+24) for fills presented 1 to 27 cycles after a lone
spill and behind two spills of one entry, and it has seen no spill delayed
by more than two cycles.

Totals vector and flush
-----------------------

The totals vector is 32 lanes of 32 bits, held in the tiles as registers
(tile t holds lanes 2t, 2t+1, 16+2t and 17+2t) and cleared to 0 by a core
reset. A pass with ``total`` = 1 writes the value of its pass total into lane
``entry[4:0]``. The empty flag is not stored: an empty pass total is stored
as the identity.

The sequencer writes the lanes through two tile ports, port 0 for totals
from the one-cycle update and port 1 for totals from the two-cycle update. A
total reaches its lane at I+17 (port 0) or I+18 (port 1) of the pass's last
beat. When both ports write the same lane at the same edge, port 0 carries
the newer pass and its value is kept.

A flush (kind 3) writes the whole totals vector to entry ``entry`` through
the spill path. It leaves the chain contexts, the pending bits and the totals
vector unchanged, and it makes no result transfer. Each flush beat reads its
totals lanes at I+18 of that beat: the tile captures its two lanes of the
beat into a side register and moves them into its flush register at I+19.
L5 is given an empty u32 add for a flush beat, so its lanes are 0, and the
tile's ``result_data`` is the OR of the two.

A total from a pass transferred before the flush is always in the flushed
vector, and one from a pass transferred after it never is:

#. An older pass issues its last beat before the flush's beat 0 (R6), so
   its I is at most I(F0) - 1 and its total is in the lanes by
   I(F0) + 17, before the first read at I(F0) + 18.
#. A younger pass issues its last beat after the flush's last beat (R1), so
   its I is at least I(F1) + 1 and its total is written at I(F1) + 18 or
   later. Beat 1 of the flush reads at I(F1) + 18 and takes the value from
   before that edge, and beat 0 has read one working cycle or more earlier.

All of these counts are in working cycles, because the tiles and the
sequencer hold together on a stall.

Totals recipe
~~~~~~~~~~~~~

You can reduce many warps at full FP32 rate without a chain:

#. Reduce each warp as its own pass with first = 1 and ``total`` = 1, each
   into a different lane ``entry[4:0]``. These passes run at one warp every
   two cycles.
#. Flush the totals vector to an entry.
#. Fill from that entry with a reduce pass over the 32 lanes. The result
   is in lane 31.

In the final pass you must clear ``operand_active`` for every lane whose
pass total was empty (a fully inactive warp, or a lane that no pass wrote
since the last core reset). The totals vector keeps no empty flag, so such a
lane holds the identity, and an identity taken as a real operand can change
the result: minimumNumber(NaN, +inf) is +inf where an empty total would have
left NaN, and -0.0 combined with an empty total's +0.0 gives +0.0. The result
of the recipe follows the network's order over the totals, which in general
differs in rounding from a chain over the same warps.

Result transfers and back-pressure
----------------------------------

The result port has a ready latency of one. The unit registers
``result_ready`` at every edge (``ready_q``), and a result is transferred at
an edge at which ``result_valid`` is 1 and ``ready_q`` holds the value of
``result_ready`` sampled at the edge before. When you drive ``result_ready``
to 1 at an edge, you must take the result at the next edge if
``result_valid`` is 1 in that cycle.

The only stall source is:

.. code-block:: text

   stall = result_valid & !ready_q

The pipeline advances while the result register is empty, whatever
``result_ready`` is, so you may wait for ``result_valid`` before raising
``result_ready``. ``stall`` holds every pipeline register in all eight tiles,
the staging, the sequencer and the scratchpad controls in that cycle. There
are no skid buffers. The ready register is replicated next to each consumer
(the north band, each tile column, the sequencer and the south band), and
``result_valid`` is replicated beside each copy with the same next state.

The result side keeps beat 0 of each warp in a hold register of its staging
slot and loads the result register with the whole warp when the last beat
leaves the tiles, so interleaved beats of two warps complete in transfer
order. ``result_data`` and ``result_mask`` hold their value while
``result_valid`` is 0 and while the port is stalled. Spills and flushes make
no result transfer. ``result_valid`` is 0 while the core is in reset.

Latency
-------

Without stalls, the first cycle with ``result_valid`` at 1 is 24 cycles
after the transfer cycle when the issue rules do not delay the beats, and
never more than the limit of 28.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Edge
   * - Transfer into the warp register
     - 1
     - A
   * - Read stage, beat 0 into the staging's beat register (a fill reads
       the banks)
     - 1
     - A+1
   * - Beat 0 into the tile input register
     - 1
     - A+2
   * - L0 to L4, five nodes of three stages
     - 15
     - A+17
   * - Carry stage, carry registered at the tile input
     - 1
     - A+18
   * - L5, three stages, beat 0 in the tile output register
     - 3
     - A+21
   * - Beat 1, one cycle behind beat 0
     - 1
     - A+22
   * - Result register, ``result_valid`` rises
     - 1
     - A+23
   * - Total, transfer cycle to first cycle with ``result_valid``
     - 24
     -

These are the earliest edges, which a warp reaches when the issue rules
do not delay its beats. An f32 add, min or max pass with first = 0 takes 25
cycles even alone, because R3 holds its beat 1 two working cycles behind its
beat 0. Each working cycle that a beat waits for an issue rule adds one
cycle. With ``chain_hold`` at the port the wait of a warp is at most four
cycles, so without stalls the latency is at most 28 cycles.
That bound was worked through the rules by hand, not proven. The common
delays are:

* A pass behind an older pass of the same chain is transferred as the
  older pass's first beat leaves its warp register, or its last beat where
  the newer pass has first = 0 and the older one is an f32 add, min or max
  pass (``chain_hold``). R2 and R3 then keep it in its warp register for
  one or two more working cycles, for 25 or 26 cycles.
* A warp right behind a delayed warp issues its last beat after that warp's
  last beat (R1), and a spill right behind another spill waits one more
  working cycle (R5).

The longest latency measured by ``test=workload`` was 26 cycles. Without
``chain_hold`` a warp of a lone FP32 chain waited up to six cycles in its
warp register and reached 30. A node must not grow to four stages, which
would add six cycles. Apart from the f32 pass with first = 0 above, the
latency from the transfer is the same for every format and function, and for
a fill and a held fill (the hold comes before the transfer).

Clock gating
------------

Every pipeline stage is clock gated (``rsu_clock_gate`` around
``ICGx2_ASAP7_75t_L``) by its incoming valid bit in a working cycle. Each
tile also has a root gate that feeds every gate and register in the tile,
with

.. code-block:: text

   root enable = !stall & (beat_valid | any valid in the tile
                           | any totals write | clock_gate_force) | rst

and the stage gates of the top, of the nodes and of the sequencer have

.. code-block:: text

   enable = !stall & (incoming valid | clock_gate_force) | rst

``MODE.clock_gate_force`` makes the gates ignore the valid bits, but it
never opens a gate in a stalled cycle, because the stage registers have no
hold path and a stall holds them by stopping their clock. Inside a tile the
stage gates may take the force outside the stall term, because the root
clock already stops in every stall. Registers that load only on an event
(the warp registers, fill and hold registers, chain contexts and totals
lanes) ignore the force.

Each scratchpad bank gates its SRAM's clock (``rsu_sram_clock_gate``
around ``ICGx5_ASAP7_75t_L``). The gate is enabled by a register in the
bank wrapper, loaded in every cycle with

.. code-block:: text

   next enable = rst | next read_valid
                 | spill last beat entering the output stage
                 | spill last beat in the output stage | write meets read

and ORed with the bank's ``held_valid_q`` and with ``clock_force_q``, a
register of the bank that takes ``MODE.clock_gate_force`` in every cycle. The SRAM therefore sees a clock
edge at every access (a read, a spill's last beat that goes ahead, a held
write), at the edge after a spill's last beat that stalls or is held, in
every cycle of a core reset and in the cycle after it, in every cycle,
stalled or not, while ``MODE.clock_gate_force`` is set, and at no other
time. The SRAM's ``ce_in`` is unchanged by the gate, so a stalled last beat
clocks the SRAM with ``ce_in`` at 0, and the force adds edges with
``ce_in`` at 0 but never an access. Because an edge with ``ce_in`` at 0
neither reads nor writes the SRAM, no stored word, result or reference
model value depends on the force. The force takes effect at the same edge
as in release 1.2, whose enable register took the force among its terms;
from release 2.0 the force has a register of its own, so that it stays off
the late access terms. In release 1.1 the SRAM gates ignore the force. The registers of the bank wrappers and
of the rest of the unit see no change. The SRAM clock pin is driven by the
gate about 40 ps ahead of the top's registers at SS, as in earlier releases
it was driven by a tap buffer (see the plan's Clocking section).

The test enable of every gate is ``scan_en``. While a domain's reset is
asserted its gates are forced on, so the synchronous reset reaches every
register whatever the valid and stall bits hold. The root gate's enable
comes through the stall path and meets an early clock, so its budget is
600 ps at SS, from the clock pin of the launching top register to the
enable pin of the gate. With the clock running and no valid warp, the
standard-cell power must stay at or below 15% of its value at full load.

Control ring and registers
--------------------------

The unit is controlled through a register ring on its own clock,
``ring_clk``. Every unit on the ring holds one ring node (``rsu_ring_node``,
in the west band), and the nodes are connected in a daisy chain from
``ring_out_*`` of one unit to ``ring_in_*`` of the next. A controller drives
the first node and receives the last node's output. You reach a register of
one unit by sending a frame with a hop count, and the same frame returns to
you with the read data or the acknowledge of the write.

Each node takes one 8-bit symbol from ``ring_in_data`` in every ``ring_clk``
cycle in which ``ring_in_valid`` is 1, and drives it on ``ring_out_data``
with ``ring_out_valid`` in the next cycle. This latency of one ``ring_clk``
cycle is the same for every symbol, whether or not the frame is meant for
the node, so a frame crosses N nodes in exactly N cycles. ``ring_out_data``
is 0 in every cycle in which ``ring_out_valid`` is 0.

Frames
~~~~~~

A frame is a burst of four symbols in consecutive ``ring_clk`` cycles,
followed by at least one cycle with ``ring_in_valid`` at 0. The shortest
spacing of frames is therefore five ``ring_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 16 38 38

   * - Symbol
     - Name
     - You send
     - You receive back
   * - 0
     - hop
     - Position of the target node, 0 for the first node after you
     - The hop you sent minus the number of nodes on the ring, modulo 256
   * - 1
     - command
     - Write bit, register address and reserved bit, with ack and error at 0
     - The same, with ack set to 1 and error set or cleared by the target
   * - 2
     - data low
     - Write data bits 7:0, any value for a read
     - Read data bits 7:0 for a read, unchanged for a write
   * - 3
     - data high
     - Write data bits 15:8, any value for a read
     - Read data bits 15:8 for a read, unchanged for a write

.. list-table:: Command symbol
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - address
     - Register address, see `Registers`_
   * - 4
     - write
     - 1 for a write, 0 for a read
   * - 5
     - reserved
     - Passed back unchanged by every node
   * - 6
     - error
     - Set by the target when the address is not a register or the register
       cannot be written, and cleared otherwise
   * - 7
     - ack
     - Set to 1 by the target

Every node subtracts 1 from the hop symbol, modulo 256, and the node that
receives a hop of 0 is the target. The target also decrements, so the frame
leaves it with a hop of 255 and reaches no further target on a ring of up to
256 nodes. The target sets ack and error in the command symbol, and for a
read it replaces both data symbols with the register value. Every other node
passes symbols 1 to 3 unchanged. A frame whose hop is equal to or greater than
the number of nodes addresses no node and returns with ack at 0. The hop that
returns is the hop that you sent minus the ring length, so a read with hop 255
tells you how many nodes the ring holds.

For example, to read ``WARP_COUNT`` of the third unit on a ring of eight, you
send ``02 02 xx xx`` and receive ``FA 82 LL HH`` eight cycles later, where
``HHLL`` is the count.

The target takes a read's value at the ``ring_clk`` edge at which it takes the
command symbol (edge R), and both data bytes come from that edge. A write is
performed at the edge at which the target takes the data-high symbol
(edge W).

A burst that breaks the frame rule has a defined outcome, so that a frame
cut by a reset cannot corrupt a register:

* A burst of fewer than four symbols is handled symbol by symbol as far as it
  goes and performs no write.
* Symbols after the fourth of a burst are passed unchanged and have no
  effect. The next frame starts after the next idle cycle.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 60

   * - Address
     - Register
     - Access
     - Reset
   * - 0
     - ``MODE``
     - rw
     - 0, by the ring reset only
   * - 1
     - ``STATUS``
     - ro, bit 0 write 1 to clear
     - ``format_error`` and ``busy`` 0 by the core reset. ``core_in_reset``
       follows the core reset.
   * - 2
     - ``WARP_COUNT``
     - ro
     - 0, by the core reset
   * - 3 to 15
     - none
     - none
     - Reads return 0 with error set

.. list-table:: ``MODE``
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Effect in the core
   * - 0
     - ``clock_gate_force``
     - Makes every stage clock gate of the core ignore the valid bits, so
       that it is on in every working cycle, and the SRAM clock gates on in
       every cycle (see `Clock gating`_). Function and latency are
       unchanged. Idle power rises, but stays well under full-load power,
       because registers that load only on an event ignore the force.
   * - 1
     - ``accept_hold``
     - Holds ``operand_ready`` at 0, so no new warp is accepted. Warps already
       accepted complete normally.
   * - 15:2
     - none
     - Read as 0, writes are ignored

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``format_error``
     - Sticky. Set when a warp with a reserved format or function is
       accepted. Writing 1 clears it, writing 0 has no effect.
   * - 1
     - ``core_in_reset``
     - 1 while the core domain is in reset
   * - 2
     - ``busy``
     - 1 while any warp is in the unit (one cycle behind any valid warp
       register, beat register, sequencer stage, ``result_valid`` or held
       bank write)
   * - 15:3
     - none
     - Read as 0, writes are ignored

``WARP_COUNT`` counts accepted warps modulo 2^16, flushes included. A write to it is not
performed and returns with error set.

.. list-table:: Outcome of each access
   :header-rows: 1
   :widths: 20 40 40

   * - Address
     - Read
     - Write
   * - ``MODE``
     - Value, error 0
     - Bits 1:0 written at edge W, error 0
   * - ``STATUS``
     - Snapshot, error 0
     - Bit 0 = 1 sends one clear to the core, error 0
   * - ``WARP_COUNT``
     - Snapshot, error 0
     - No effect, error 1
   * - 3 to 15
     - 0, error 1
     - No effect, error 1

Core fields and snapshots
~~~~~~~~~~~~~~~~~~~~~~~~~

``STATUS.format_error``, ``STATUS.busy`` and ``WARP_COUNT`` live in the core
domain. The node copies all three together from one ``clk`` cycle into a
holding register and carries the copy to the ring domain as a snapshot. A
new snapshot starts as soon as the previous one has been acknowledged. A read
returns the latest snapshot, so the fields of one read always belong to the
same ``clk`` cycle, while two reads may come from different snapshots.

The value that a read returns is the core state at a ``clk`` edge no more
than 12 ``ring_clk`` cycles plus 9 ``clk`` cycles (56 ns in ``func``) before
edge R. This bound includes one cycle of metastability in every
synchronizer. A stop of ``ring_clk`` counts in it as one long ``ring_clk``
cycle, so a read soon after the clock returns can carry core state from
before the stop. A simulation without a metastability model stays within 9
``ring_clk`` cycles plus 7 ``clk`` cycles (42.2 ns).

``STATUS.core_in_reset`` is the state of the core reset at a ``clk`` edge no
more than 3 ``ring_clk`` cycles plus 2 ``clk`` cycles before edge R. While a
read returns ``core_in_reset`` at 1, it returns ``format_error`` and ``busy``
at 0, and a ``WARP_COUNT`` read taken while the node sees the core in reset
returns 0. A read whose edge R comes 3 ``ring_clk`` cycles plus 2 ``clk``
cycles or more after a core reset began returns no value from before that
reset.

Writes and their effect in the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``MODE`` bit reaches the core through its own two-stage synchronizer. A
new value is seen in the core from the second ``clk`` edge after edge W, or
from the third after metastability. Before the second edge the core sees the
old value. The two bits of one write can take effect one ``clk`` cycle apart.

You can change ``MODE`` while the core is working:

* ``accept_hold``: ``operand_ready`` is a register whose next value includes
  ``accept_hold``, so a transfer can still complete up to the third ``clk``
  edge after edge W (the fourth after metastability). From the fourth edge
  (the fifth) on, no warp is accepted until you clear the bit, and the
  warps already accepted run to their results. Clearing the bit lets
  ``operand_ready`` rise on the same schedule.
* ``clock_gate_force``: from the third ``clk`` edge after edge W (the fourth
  after metastability), every gate passes the clock in working cycles, or
  returns to its own enable when you clear the bit. No transfer, result or register value
  changes. The SRAM clock gates follow one edge later, from the fourth
  edge (the fifth), because their enable is a register, and they pass the
  clock in stalled cycles too.

A write of 1 to ``STATUS`` bit 0 sends one clear to the core. The node drives
its clear pulse for exactly one ``clk`` cycle, starting at the third ``clk``
edge after edge W, or the fourth after metastability. The sticky bit in the
core is 0 after the next edge, unless a warp with a reserved code is accepted
at that edge, in which case the bit stays set. A later read shows the
cleared bit once a snapshot taken after the clear has arrived, within the
snapshot bound above.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Reserved code accepted in the cycle of the clear pulse
     - The bit stays set
   * - Two clear writes
     - Two pulses, each on the schedule of its own write
   * - Clear that reaches the core while it is in reset
     - No pulse. The core reset has already cleared the bit.
   * - Clear write completed before a ring reset begins
     - Exactly one pulse. The ring reset never makes or removes a pulse.
   * - Clear or ``MODE`` write cut by a ring reset
     - Not performed
   * - ``MODE`` write completed just before a ring reset
     - The core sees the written value and then 0, each on the schedule above
   * - Read of ``MODE`` in the frame after a write
     - Returns the written value

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every synchronizer is an ``rsu_sync`` instance with two plain stages named
``sync_stage1`` and ``sync_stage2``. In the node, each first stage is fed by
one register of the other domain, and it feeds only its second stage.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Signal (instance)
     - Direction
     - Scheme
   * - ``MODE`` bits (``u_clock_gate_force_sync``, ``u_accept_hold_sync``)
     - ring to core
     - One synchronizer per bit. The core outputs are the second stages.
   * - Error clear (``u_clear_crossing.u_toggle_sync``)
     - ring to core
     - A toggle flips at each clear write. The core turns each edge of the
       synchronized toggle into a one-cycle pulse.
   * - Ring reset flag (``u_clear_crossing.u_reset_flag_sync``)
     - ring to core
     - The registered ring reset. The core ignores toggle edges while it sees
       the flag.
   * - Core reset status (``u_core_in_reset_sync``)
     - core to ring
     - The registered core reset, read as ``STATUS.core_in_reset``
   * - Snapshot request and acknowledge (``u_status_handshake.u_request_sync``,
       ``u_status_handshake.u_acknowledge_sync``)
     - both
     - Four-phase handshake. The core loads the 18-bit holding register and
       raises the request, and holds the register until the acknowledge
       has come and gone. The ring captures the register when it sees the
       request and the core is not in reset.

The holding register is stable from at least two ``ring_clk`` edges before
the ring captures it, so its paths into the ring domain need only arrive
within one ``ring_clk`` period. The limit of one ``clk`` period on every
crossing path covers this.

The toggle needs care at a ring reset, because returning it to 0 would look
like a clear to the core. The node therefore returns the toggle to 0 only from
the second cycle of a ring reset, one ``ring_clk`` cycle after the ring reset
flag has been raised, and the core ignores the toggle while it sees the flag.
This order holds while the ``ring_clk`` period is at least three ``clk``
periods, as it is in ``func`` (4 ns against 889 ps).

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain.
Scratchpad contents and ``MODE`` are not reset by ``rst_n``.

``rst_n`` and ``ring_rst_n`` each pass through their own two-stage reset
synchronizer (``rsu_reset_sync``), built from plain flip-flops that sample
the asynchronous pin, and come out as a synchronous active-high reset. The
raw pin reaches only the first stage. The internal reset is asserted 2 or 3
cycles of its clock after the pin falls and released 2 or 3 cycles after the
pin rises. The core reset passes one more register in the west band before it
reaches the node. While ``scan_en`` is 1, both synchronizers hold their reset
at 0, so a reset pin cannot disturb shifting. In capture the two stages hold
scan-loaded values and act as ordinary state.

Core reset
~~~~~~~~~~

The core reset is registered once more beside each band and each tile
before it reaches their logic, and every clock gate is forced on while it is
asserted. Let e be the first edge that samples ``rst_n`` low. The
synchronizer's output is high after e+1 and the band registers after e+2.
``operand_ready`` and ``result_valid`` are computed one cycle ahead of the
band registers, so they are 0 from e+2 until the reset ends. A transfer can
still complete at e+1 or e+2, and the reset drops that warp with the
others.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - State
     - After a core reset
   * - Warp registers, beats in flight, result register
     - Dropped. A warp that was transferred but whose result was not yet
       transferred makes no result transfer.
   * - Chain contexts, pending bits
     - Empty, clear
   * - Totals vector
     - 0 in every lane
   * - ``STATUS.format_error``, ``STATUS.busy``, ``WARP_COUNT``
     - 0
   * - Scratchpad
     - Unchanged, except entries whose spill or flush was in flight
   * - ``MODE``
     - Unchanged

Let r be the first edge that samples ``rst_n`` high. The band registers
fall after r+2, ``operand_ready`` can be 1 after r+3 for a warp presented
during the reset, and the first transfer completes at r+4. A warp presented in the first cycle after the
reset ends is taken like any other.

Ring reset
~~~~~~~~~~

While the ring is in reset, the node ignores ``ring_in_*`` and drives
``ring_out_valid`` at 0, so the ring is broken at that node. A frame that
meets the reset is lost or cut, and you must discard it. Take the first frame
after a ring reset so that its hop symbol reaches the node at the fourth
``ring_clk`` edge after ``ring_rst_n`` rises, or later. From that edge on,
every access works, the first included.

One domain alone and both
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain alone leaves the other domain working. During a core
reset the ring node keeps forwarding and answering frames, and during a ring
reset the core keeps accepting and completing warps.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 20 40 40

   * - State
     - Ring reset alone
     - Core reset alone
   * - Frames
     - Ignored while in reset, accepted from the first cycle after it
     - Forwarded and answered throughout
   * - ``MODE``
     - 0. The core sees 0 from the second or third ``clk`` edge after the
       first ``ring_clk`` edge of the reset.
     - Unchanged. The core keeps seeing the ring's value throughout.
   * - Error clear
     - No pulse is made. A clear completed before the reset is delivered.
     - No pulse while in reset. Clears after the reset work.
   * - Snapshots
     - Keep running, so a read right after the reset returns a current value
     - Read as described in `Core fields and snapshots`_
   * - Core fields
     - Unchanged
     - ``format_error`` 0, ``busy`` 0, ``WARP_COUNT`` 0

The two resets are independent, so you can apply them together or
overlapping in either order, with the outcome of each as in the table. At
power-up you must assert both pins together and hold each for at least its
minimum length, so that no synchronizer or handshake starts from an unknown
value.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 14 30 22 34

   * - Pin
     - Minimum time low
     - In ``func``
     - Set by
   * - ``rst_n``
     - 4 ``ring_clk`` cycles plus 6 ``clk`` cycles
     - 24 ``clk`` cycles (21.3 ns, 5.3 ``ring_clk`` cycles)
     - The snapshot handshake, plus 2 ``clk`` cycles for sampling the pin
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - 16 ns (18 ``clk`` cycles)
     - The ``MODE`` register and the clear toggle, plus 2 ``ring_clk``
       cycles for sampling the pin

The core reset length comes from the snapshot handshake. If the core reset
starts while a request is raised and not yet acknowledged, the ring can still
capture the holding register up to 3 ``ring_clk`` cycles later, and its
acknowledge can stay up for one more cycle and needs up to 3 ``clk`` cycles
to clear in the core. The core must stay in reset until then, or it could
reload the holding register while the ring samples it. With one ``clk`` cycle
for the edge at which the core leaves reset, that is 4 ``ring_clk`` cycles
plus 4 ``clk`` cycles at the node, or 22 ``clk`` cycles in ``func``, and the
ring sees the core reset status well within it. The ring reset needs
2 cycles at the node: one to raise the ring reset flag and one more to return
the toggle to 0 behind it. ``MODE``, the frame state and the output register
are cleared in the first.

Scan
----

The design has full scan with synchronous reset. No chain mixes the two
clock domains.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Top chain
     - Contents
   * - ``scan_in[2t+k]``
     - Chain k of tile t (t = 0 to 7, k = 0 or 1), 1,501 tile flops, then
       272 or 273 of the top's ``clk`` registers, to ``scan_out[2t+k]``
   * - ``scan_in[18:16]``
     - The top's other ``clk`` registers, 1,773 on each chain
   * - ``scan_in[19]``
     - The top's ``ring_clk`` registers, 65 flops

The scan outputs are tied to 0 in the RTL and the chains are stitched in the
flow, which puts the top's registers behind each tile chain so that all
``clk`` chains have 1,773 or 1,774 flops. Each scan output leaves through an AND gate
with ``scan_en``, so it is 0 in ``func`` and shows the last flop of its chain
while ``scan_en`` is 1. The chain lengths above are those of the stitch in
the clean build's scan stitch report; the flow writes them for every build.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Fill after a spill or flush of the same entry
     - The fill is held before its transfer until the spill or flush leaves
       the list of spills in flight, and it reads the new word. Without
       stalls a fill transferred 24 or more cycles after the spill is never
       held, and none is transferred later than 28 cycles after it (see
       `Fill after a spill`_).
   * - Fill and spill of one entry in one pass
     - The fill reads the old word at A+1, and the spill writes the new one
       at A+23 or later.
   * - A fill older than a spill of its entry
     - The fill has read before the spill is transferred, so it reads the
       old word.
   * - Two spills or flushes of one entry
     - They write in transfer order, and the younger word remains.
   * - A read and a write on one bank in one cycle
     - The read goes first and the write is held for one cycle (see `Bank
       write holding`_).
   * - Total captures before and after a flush
     - A total from a pass transferred before the flush is in the flushed
       vector, and one from a pass transferred after it is not.
   * - Two total captures into one lane
     - The total of the pass transferred later remains.
   * - Two passes on one chain
     - They execute in transfer order (R2). A first = 1 pass replaces the
       context.
   * - Chain contexts across format or function changes
     - The carry's bits are reused as they are.
   * - A ring write to ``MODE`` while the core uses it
     - The core sees the new value from the second or third ``clk`` edge
       after the write (see `Writes and their effect in the core`_). A warp
       presented meanwhile may or may not be taken, so that order is free.
       ``accept_hold`` never stops a warp that was already transferred, and
       ``clock_gate_force`` never changes a result.
   * - A ring read of ``STATUS`` or ``WARP_COUNT`` during traffic
     - The fields come from one ``clk`` cycle no more than 56 ns before the
       read while ``ring_clk`` runs (see `Core fields and snapshots`_), so
       the order against transfers is free within that bound.
   * - A ``STATUS`` clear and a reserved code in one cycle
     - The bit stays set.
   * - ``operand_ready`` and ``stall``
     - Independent, so warps can be transferred during a stall.
   * - Core reset alone
     - See `Core reset`_. The ring keeps forwarding and answering.
   * - Ring reset alone
     - See `Ring reset`_. The core keeps working, and ``MODE`` returns to 0
       in the core.
