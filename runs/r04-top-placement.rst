r04: top floorplan and placement, and flat timing with the placed tiles
=======================================================================

``make place-top`` and ``make flat-timing-top`` ran on 2026-12-24 shortly
before 00:00 on the RTL of 23:55, at 4 threads, against views of the placed
tile. Timing is at SS with ideal clocks, 5% derates and 25 ps uncertainty.

The outline is derived from the real sizes: the top's cells (scan flops at
their swapped size), the eight SRAMs and the eight tile footprints over 54%,
shaped 4:3. It came to 368.1 x 277.0 um, smaller than the plan's first
estimate of 410 x 308 um because the tile is 39 um wide instead of 56 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed top, tile timing model
     - Flat, with the placed tiles
   * - Setup WNS
     - -6.2 ps
     - -12.4 ps
   * - TNS
     - -6.2 ps
     - -717.5 ps
   * - Failing endpoints
     - 1
     - 137 (136 inside the tiles)
   * - Utilization, project measure
     - 54.0% at the floorplan, 55.5% placed
     -
   * - Cells after placement
     - 39,649 (15,129 buffers, 9,737 registers)
     -

The one failing top path is tile 6's scan output to ``scan_out[13]`` on the
west edge: 264 um of wire against the 445 ps functional budget of the scan
ports. The failing ends inside the tiles are the tile's own input path
(``link_l4_in`` into the L4 node's first stage, -22.0 ps on the tile's own
constraints in the rebuilt tile), repeated in all eight copies. No path
between the top and a tile fails except the scan output. Both levels are
within the target of -45 ps.

Three changes moved the numbers, each judged at placement:

.. list-table::
   :header-rows: 1

   * - Change
     - WNS before
     - WNS after
     - Other effect
   * - Global placement without timing weights
     - -15.8 ps
     - +5.4 ps (two seeds)
     - 2,200 fewer buffers
   * - Tile scan pins grouped by tile row on the west edge
     - scan outputs detoured 80 to 120 um
     - detour gone
     -
   * - Gap between each tile and its bank, 4.32 to 10.8 um
     - 31,298 overflowed global-route edges
     - 113
     - +8.0 ps on routed wires (trial route)

Not run here: clock tree, hold, routing, the typical and fast corners, shift
mode and the SRAM clock tap. A rough static IR estimate at TT with assumed
power (15 mW a tile, 5 mW an SRAM) gave 1.8% away from the clock gates,
against the top's 2.0% share; it is an estimate, not a sign-off figure.

.. image:: pictures/r04-top-placed.png
   :width: 500
