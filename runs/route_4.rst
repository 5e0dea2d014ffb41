Fourth detailed route: the rebuild with short scan chains, routed
=================================================================

``make route`` on the global route of ``route_3.rst`` (synthesis of ca625a6,
flow of b3677b9, detailed-route stage of 45ac9c4, which only adds a marker
report after every pass). Twelve threads, the same database and settings as
the first pass recorded in ``route_3.rst``, which this run repeats exactly
(15,037 markers).

Passes
------

Taken from ``build/mud/logs/detail_route.log``:

.. list-table:: markers and time per pass, twelve threads
   :header-rows: 1

   * - Pass
     - Markers after it
     - Time
     - Processor time
   * - 1
     - 15,037
     - 40 min 55 s
     - 6 h 31 min
   * - 2
     - 1,280
     - 52 min 36 s
     - 9 h 2 min
   * - 3
     - 462
     - 19 min 32 s
     - 2 h 49 min
   * - 4
     - 7
     - 8 min 6 s
     - 54 min
   * - 5 to 18
     - 2, then 1, then 0 at pass 18
     - 6 min in all
     -

The route ended with no marker after 2 h 5 min (19 h 41 min of processor
time, 28.0 GB peak), against 3 h 9 min on ten threads for the earlier design
with chains across the die. The antenna check found nothing, as the kit's
technology LEF has no antenna rules. Wire: 459,787 um (M2 102,593, M3
185,193, M4 80,520, M5 65,679, M6 21,567, M7 4,233) and 687,427 vias,
against 919,828 um in the database of ``signoff.rst``.

Where the markers sit
---------------------

The router writes no report after its first pass; the first one it wrote is
that after the second pass (``5_2_route_drc.rpt-1.rpt``, 1,280 markers).
``scripts/drc_regions.tcl`` places each marker by region of the floorplan and
names the cell under each marker on M1 to M3 (run on the global-route
database, whose cells the detailed route does not move)::

   by region
     cell area                      1011   79.0%
     channel                         199   15.5%
     outer edge                       41    3.2%
     notch edge                       22    1.7%
     macro edge                        5    0.4%
     over a macro                      2    0.2%

   cell under the M1 to M3 markers, by family (markers, cells of the family, markers per 100 cells)
     SDFH            407   10297     4.0
     OA211           181    3549     5.1
     AO221           145     348    41.7
     (none)          122       0       -
     AO21             88    6280     1.4
     AO32             39     593     6.6
     OR3              35    2247     1.6
     BUF              31    4510     0.7
     AND3             27    1364     2.0
     NAND2            14    4585     0.3
     OA21              8    2741     0.3
     OR4               8     257     3.1
     OA33              6      35    17.1

By rule, 423 are M2 end-of-line keep-outs, 285 M2 and 163 M3 rechecks and
104 M3 spacing. The densest 20 um tiles lie in the middle of the southwest
square (x 60 to 100 um), where the combiner and multiply banks are, not at
the macro pins, the notch pins or the west estimate pins, which together hold
5% of the markers.

Cause, and what the next build takes from it
--------------------------------------------

The markers follow a few cell families rather than a region. AO221 has 42
markers for every 100 cells and OA33 17, where XNOR2 (7,529 cells) and the
hold cells HB4 (7,306) have almost none. Pin count per site does not explain
it alone (AO221x2 has six pins on eleven sites, NAND2xp5 three on four), and
the pin shapes of these cells were not read here, so why the router fails to
reach them is not known. The free site to the right of every cell from the
tree stage on does not separate the pins of one cell.

Two remedies follow, neither run yet, as both need a new placement and route: wider padding on the few worst
families only (``set_placement_padding -masters``), or leaving AO221 and
OA33 out of synthesis, which maps them into simpler cells at little area.
Since the markers of the first two passes are where the route spends most
of its time (93 minutes of 125), either may shorten it; that is to be measured.

Timing of the routed database
-----------------------------

The ECO stage reads the routed database with the SPEF extracted from it
(``eco_extract.tcl``, the kit's OpenRCX rules) and writes its figures before
any repair (``build/mud/reports/5_3_before_eco.txt``), func mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (``route_3.rst``)
     - Routed, extracted
   * - setup WNS at SS (ps)
     - +0.2
     - +19.1
   * - setup WNS at FF (ps)
     -
     - +187.0
   * - hold WNS at SS / FF (ps)
     - +17.6 / +10.0
     - +6.7 / +1.4
   * - cells, utilization of the L
     - 73,173, 57.3%
     - 73,173, 57.3%

Setup gained 19 ps from the global route's estimate to the extracted wires,
and hold at FF lost 8.6 ps; both are met before the ECO.
