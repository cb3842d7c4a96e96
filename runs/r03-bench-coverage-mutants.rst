r03: bench, coverage and mutants on the first complete RTL
==========================================================

The sign-off command's function checks ran on 2026-12-23 on the RTL of
23:30: ``signoff run signoff/colugo_rsu.toml --only lock,design,bench`` and
``--only mutants,coverage``.

All ten bench runs ended in BENCH PASS (146 s with the Verilator build). The
workload run gave these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bar
   * - warp_interval (mixed work with chained INT32 scans, every warp filling and spilling)
     - 2.000
     - 2.0
   * - fp_chain_interval (one FP32 chain alone)
     - 3.984
     - 4.0
   * - fp_two_chain_interval (two interleaved FP32 chains, per warp of the unit)
     - 2.000
     - none
   * - latency_cycles (largest without stalls)
     - 26
     - 28

Latencies above 24 belong to chained FP32 passes, whose beats wait for the
carry of the pass before them, and to warps queued behind them.

Coverage: lines 100% (556 of 556), branches 99.0% (305 of 308). Not
reached: the ``else`` arms at rsu_node.sv:243, rsu_ring_node.sv:71 and
rsu_tile.sv:83.

Mutants: 26 of 30 caught in the general draw (bar 85%) and 18 of 20 in
control logic (bar 70%), with 6 proved equivalent and 22 set aside by the
command's RAM and scan rules. The survivors and what answers them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survived
     - Answer
   * - rsu_pkg.sv:64, the f32 test in the identity of an empty result, in
       u_tile3.u_l0 and u_tile6.u_l3
     - An empty element carries its empty flag to every later node, which
       then ignores its value, so the value of an empty L0 or L3 result never
       reaches a port. The proof did not finish within its minute.
     - None possible at the ports; the reasoning stands in for the proof.
   * - rsu_spill_list.sv:76, the write at the current edge no longer
       excluded from the fill hold
     - A held fill is released one cycle late. The bench checked the held
       fill's latency from its transfer but not the transfer cycle.
     - A bench check of the exact transfer cycle of a held fill.
   * - rsu_clock_gate.sv:10 (test enable inverted at one ICG) and
       rsu_tile.sv:92 (two stage-gate enables stuck at 1)
     - The gate then runs in every working cycle. The tile's root gate still
       stops it in a stall, so only power changes.
     - None possible in a functional bench; the idle power figure covers
       gating as a whole.
