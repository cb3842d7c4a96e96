r01: first synthesis and the lanes per tile
============================================

The first synthesis of the full RTL ran on 2026-12-23 at 22:58 with
``make synth-tile synth-top`` (SS libraries in LVT, RVT and SLVT, flops kept
LVT, same polarity, keep-register policy). The top was synthesized with the
tile as a black box and the SRAM as a macro.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Cell area (um2)
     - Plan
   * - rsu_tile
     - 17,702
     - 3,067
     - 2,323
     - 27,000
   * - colugo_rsu, own cells
     - 26,625
     - 10,730
     - 4,415
     - 14,000
   * - all levels (8 tiles and the top)
     - 168,241 and 8 SRAMs
     - 35,266
     - 23,002
     - 230,000

LANES_PER_TILE stays at 2. The tile is 34% under its plan at 2, and at 1 it
would lose L0 and half of L4 and L5, so it would be further off. The design
is reported at its measured size, with no padding.

The top is 90% over its planned 14,000 cells and under its ceiling of 28,000.
The registers explain it: two warp registers (2,240 flops), the result
register and two beat-0 holds (2,112), and in the eight bank wrappers the
fill registers, spill holds and write holds (about 4,100). The plan counted
the operand and result storage but not the per-bank fill and spill registers
that the two-warp staging needs.

At 58% utilization the tile is 39.5 um wide and 119.9 um high, against the
56 x 118 um slot that the plan assumed. The top outline is derived from the
real tile (doc/plan.rst).
