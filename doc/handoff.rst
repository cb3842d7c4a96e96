Hand-off views
==============

Colugo-RSU reaches chip integration as two hard levels, the lane tile
``rsu_tile`` and the top ``colugo_rsu`` that places it eight times beside
eight SRAMs. ``make handoff`` collects the views of both levels in one
folder, writes a manifest of them and checks that the constraints stand on
their own. You run it after the back end of both levels:

.. code-block:: sh

   make THREADS=4 handoff RUN=r11

The target depends on the routed layouts, so a stale stage is built again
first. Run it on a finished build, and watch for ``== LEVEL: stage`` lines
if you expect none. A second call does nothing while the sources and the
commit stay the same.

Views
-----

Each level gets a folder of its own, ``build/handoff/rsu_tile`` and
``build/handoff/colugo_rsu``, with the files below (``LEVEL`` stands for
the folder name).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Final merged layout. The top holds the tile layouts. The SRAM cells
       stay empty, because the kit has no layout for its fakeram.
   * - ``LEVEL.lef``
     - Abstract with the pins and supply straps, every routing layer that
       the level uses blocked over its whole area
   * - ``LEVEL.SS.lib``, ``LEVEL.TT.lib``, ``LEVEL.FF.lib``
     - Timing model of each corner, each written in a layout session with
       that corner alone loaded, from the functional constraints without
       input drivers, case analysis or derates
   * - ``LEVEL.v``
     - Routed netlist without taps, decaps and fillers
   * - ``LEVEL.SS.spef``, ``LEVEL.TT.spef``, ``LEVEL.FF.spef``
     - Parasitics of the routed layout
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode as the timer holds them on the extracted
       layout

The kit's extraction rules hold one corner only, so the three SPEF files of
a level come from one extraction and are the same file under three names.
The tile is delivered with the views that the top was built on, and
``make handoff`` stops if the tile views or the tile GDS that the top read
differ from the delivered ones.

Constraints
-----------

The project's constraints count the port budgets from the mean clock
arrival at the registers, through a helper that they source. The delivered
SDC files carry the result instead. Each port's delay is a number in ps,
taken from a register clock pin near the mean arrival (``-reference_pin``)
in the delivered netlist, so you must propagate the clocks when you time
against them. The input drivers name the cell only and not its library, so
the same file reads at every corner.

Before the manifest is written, every SDC must pass two checks. Every
command in it must be a constraint, with no variable, no ``source`` and no
other file read. A timer session started with an empty environment must
then read it at SS, TT and FF, with only the delivered netlist and the
Liberty that the netlist instantiates: the kit's cells of that corner, and
for the top the SRAM view and the delivered tile model of the same corner.
Any line that the timer prints while it reads the constraints fails the
check. The logs are kept in ``build/h_handoff/read``.

Each read also prints the summary of ``check_setup`` and the worst slacks
on ideal wires, which do not fail it. Note that the ``shift`` files leave
most registers unconstrained in such a session. With ``scan_en`` held at 1
the timer passes no clock edge through a clock gate, so in the run
``2026-12-24-154dd6d`` it reported 6,293 unconstrained endpoints in the
tile, where it timed no path at all, and 15,768 in the top. Time the shift
paths with the clock gates' test enable left free if you need them.

``make handoff-bad`` shows each check failing once. It feeds the closed-SDC
check the tile's source constraints, reads the tile's SDC with the slow
library still named in a session that loads TT, and checks a manifest after
its view was changed.

Manifest
--------

``build/handoff/MANIFEST.tsv`` lists every delivered file with its path
under ``build/handoff``, its size in bytes and its SHA-256 checksum,
separated by tabs:

.. code-block:: text

   # Colugo-RSU hand-off views
   # commit	<git rev-parse HEAD>[-dirty]
   # run	<RUN>
   path	bytes	sha256
   rsu_tile/rsu_tile.gds	<bytes>	<sha256>

The commit gets ``-dirty`` when a tracked file has changed or a file is
untracked and not ignored, so a delivery from a clean checkout names its
commit alone. ``RUN`` names the run that made the delivery. The release run
sets it, and without it the manifest names the date and the short commit of
the moment it was written. The manifest is written again when the commit,
``RUN`` or a delivered file changes.

To compare a copy of the delivery with its manifest, run ``make
handoff-check`` in the repository, or in the folder that holds the
manifest:

.. code-block:: sh

   python3 scripts/manifest.py check MANIFEST.tsv
   grep -v '^#' MANIFEST.tsv | tail -n +2 | awk -F '\t' '{print $3 "  " $1}' | sha256sum -c

The first form also reports a file that is missing or not listed. Both
fail on a changed file.
