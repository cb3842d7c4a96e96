Hand-off views
==============

Colugo-RSU reaches chip integration as two hard levels, the lane tile
``rsu_tile`` and the top ``colugo_rsu`` that places it eight times beside
eight SRAMs. ``make handoff`` collects the views of both levels in one
folder, writes a manifest of them and checks that the constraints stand on
their own. You run it after the back end of both levels:

.. code-block:: sh

   make THREADS=4 handoff RUN=r16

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
     - Abstract with the pins and supply straps. The routing layers that
       the level uses are blocked over its whole area except at each pin,
       which is left open by the spacing that the kit's rules ask between
       the pin and the obstruction beside it. The tile leaves 38 tracks of
       each of its 21 M6 stripes open for the top's wires. On
       the top, M8 and M9 are blocked only where the top has metal that is
       not a pin, so the M9 supply pins are open.
   * - ``LEVEL.MODE.CORNER.lib``
     - Timing model for each mode (``func``, ``shift``) and corner (SS, TT,
       FF), each written in a layout session with that corner alone loaded
   * - ``LEVEL.v``
     - Routed netlist without taps, decaps and fillers
   * - ``LEVEL.SS.spef``, ``LEVEL.TT.spef``, ``LEVEL.FF.spef``
     - Parasitics of the routed layout
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode as the timer holds them on the extracted
       layout

The kit's extraction rules hold one corner only, so the three SPEF files of
a level come from one extraction and are the same file under three names.

The flow keeps views of its own beside the delivered ones. The top is
placed against an abstract of the placed tile with its stripes open, and
its back end reads the delivered tile abstract, with the stripes and pins
open, and tile models written without case analysis and derates, from
which the top times both modes. ``make handoff`` stops if the tile views
that the top's flow read differ from this build's, or if the tile GDS that
the top merged differs from the delivered one.

Spare cells
-----------

From release 2.0 ``make handoff`` delivers the tile of release 1.2, which
is release 1.1's routed tile with its spare cells (``make eco-tile``), and
the top built on it, whose spares are placed with the design. Each level's
folder also holds a spare list, ``spares.csv``, which gives each spare and
tie cell by name, cell and placement (x and y of its origin in um).
Releases 1.1 and 1.2 are delivered from their own commits (589f466 and
f3518fa). In release 1.2's release run (r18), ``make handoff-eco``
delivered 30 files (both levels' views and both spare lists), every SDC
passing its checks, and its manifest names commit f3518fa.

The spares stand in clusters of twelve cells and one ``TIELOx1``, all
named ``spare_CLUSTER_KIND_INDEX``, with every input on the cluster's tie
net ``spare_CLUSTER_low`` and every output open. A fix that uses them
changes only the metal layers. It may change the wires and vias of M1 and
above, up to M6 in the tile and M7 at the top, and must leave every cell,
the fill and the cells' own layers where they are. It cuts the spare's
inputs off the tie net, connects them and its output, and routes the tie
net again to the pins that stay on it. Its sign-off configuration then
keeps ``base_layers`` in its ``[frozen]`` table against the released
layout, with ``layers`` naming the metal and via layers that the fix may
change, so that sign-off fails on any cell that moved, changed or was added.

Timing models
-------------

Each model is written from its mode's constraints without the input
drivers and the clock uncertainty. It therefore carries the sign-off
derates of 5% on the level's own cells and wires, the mode's case analysis
and the built clock tree, and you add the drivers, the loads and the clock
uncertainty of your chip. Do not derate the model's arcs again. The top's
models read the tile's model of the same mode and corner, with no further
derate on it. The minimum period that a model gives each clock pin counts
the derates but not the uncertainty, which the level's own sign-off adds.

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
for the top the SRAM view and the delivered tile model of the same mode and
corner. Any line that the timer prints while it reads the constraints fails
the check. The logs are kept in ``build/h_handoff/read``.

Each read also prints the summary of ``check_setup`` and the worst slacks
on ideal wires, which do not fail it. It then lists the endpoints that the
constraints leave unconstrained, and the read fails on any of them that has
no reason in the level's source constraints, given on a comment line of the
form ``#   unconstrained PATTERN: reason``. The top's reserved descriptor
bits ``operand_desc[31:21]`` have such a line.

The ``shift`` constraints hold nothing at ``scan_en``. It is timed from its
port to every load (the scan flops' enables, the clock gates' test enables,
the scan output gates and the reset synchronizers' gating) within the
5 ns cycle less its 2.0 ns input delay. At the top, ``ring_clk`` is timed
in ``shift`` as a copy of ``clk``, so that ``scan_en`` is timed into the
ring's registers and chain 19 in the same cycle. The ``shift`` timing models
carry its setup and hold checks and its paths to the scan outputs.

Before the manifest is written, each timing model's minimum period at each
corner is compared with the period of the clock on that pin in the model's
mode, and each delivered abstract is read by a check that fails where a pin
shape lies under an obstruction of its layer or closer to one than the
kit's spacing, wide-metal spacing included, or where its pins differ from
those that the layout tool wrote. The logs are kept in
``build/h_handoff/period`` and ``build/h_handoff/lef``.

``make handoff-bad`` shows each check failing once. It feeds the closed-SDC
check the tile's source constraints, reads the tile's SDC with the slow
library still named in a session that loads TT, holds the tile's ``func``
model at SS to a 500 ps clock, holds the tile's ``shift`` read to the
reasons of the functional constraints, checks the flow's tile abstract, the
delivered one with a pin drawn as a polygon, with a wide obstruction
0.024 um from a pin and with M1 left open, and checks a manifest after its
view was changed.

The GDS files are written without time stamps, so two builds of one layout
give the same bytes, and the top's GDS is merged again whenever the content
of the tile's GDS or LEF changes.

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
