r14: closure settings of the top, off by default
================================================

The closure experiments of r12 (E1 restitch by clock-tree leaf, E4 delay
cells for hold) lived on branches that were not kept. They are back as two
settings of the top's back end, both 0 by default and each stamped into the
stages that it changes:

- ``TOP_HOLD_DELAY_CELLS=1`` frees the kit's delay cells ``HB1xp67`` to
  ``HB4xp67`` around each hold repair of the top (after the tree, at global
  route and in the routed repair) and bars them again afterwards.
- ``TOP_SCAN_RESTITCH=1`` restitches each ``clk`` chain of the top after the
  tree (``flow/top/scan_restitch.tcl``), so that the flops under one leaf
  net follow each other. Leaves keep the order of their flops' mean position
  in the chain as stitched by location, each chain keeps its flops and both
  ends, flops keep their stitched order within a leaf, and chain 19
  (``ring_clk``) is left alone. Leaf changes along the chains fell from
  5,118 to 990.

With both settings at 0, ``make place-top final-top`` on the release code
gave a top final DEF with r12's MD5 (0a9e8b79b52b...), so the default flow
is unchanged. A setting that is not 0 or 1 stops the flow.

Runs
----

Each run laid out the top in its own build folder from the same synthesis,
placement and tile as r12, at 4 threads, on 2026-12-24. E1 and E4 stopped
at global route; E5, both settings, went to the final stage (30 min with
placement and the tile's views).

.. list-table:: Global route, after repair
   :header-rows: 1

   * - Build
     - Hold buffers
     - Electrical repair
     - Setup WNS, SS (ps)
   * - default
     - 15,784
     - 17,302
     - -23.4
   * - E4, delay cells
     - 13,435
     - 17,104
     - -14.2
   * - E1, restitch
     - 12,627
     - 18,069
     - not read
   * - E5, both
     - not read
     - 20,057
     - -27.3

.. list-table:: Final stage of E5 against release 1.0
   :header-rows: 1

   * - Figure
     - r12 (release)
     - E5
   * - Cells
     - 62,288
     - 60,280
   * - Cell area (um2)
     - 8,469.5
     - 8,233.6
   * - Hold buffers (area um2)
     - 15,785 (1,299.1)
     - 10,851 (751.6)
   * - Hold buffers on scan inputs / from input ports
     - 4,850 / 6,897
     - 688 / 6,162
   * - Electrical repair buffers
     - 17,309
     - 20,072 (1,940.4 um2)
   * - Flow final, setup SS / hold FF (ps)
     - +7.7 / +5.0
     - +2.3 / +7.3
   * - Flat timing, setup / hold (ps)
     - +1.2 / +3.2
     - -1.4 (func SS) / +6.8 (func FF)
   * - Scan shift of the top
     - 20 of 20 chains
     - 20 of 20 chains

Flat setup misses on two operand-port paths into the staging registers:
``operand_desc[10]`` to ``u_staging.read_valid_q`` (-1.45 ps, through six
delay cells) and ``operand_desc[19]`` to ``u_staging.operand_ready_q``
(-1.06 ps). The routed repair ended at -6.9 ps on its own view of the
tiles, and the final report read +2.3 ps, so the repair does not see the
paths as flat timing does. The cause given in r12 stands: the top repairs
against tile models without derates. The worst flat hold path lies inside
tile 0 (+6.75 ps).

The restitch roughly doubles the wire of the top's scan hops (28,090 to
58,219 um, read with a probe script that is not in the repository), since a
move from one leaf group to the next is often long, and the scan-only
electrical buffers rise from 970 to 2,155. Together with the delay cells
that puts about 2,000 more electrical buffers at global route than the
restitch alone, so E5 ends with 60,280 cells, against r12's E5 figure of
57,140. Walking each leaf from the flop nearest the previous one cut the
hop wire by only about 6% on r12's tree and was not run through the flow.
Neither setting is adopted; sign-off's slack checks were not run on E5.
