Fifth detailed route: clean rebuild with the long-leaf repeaters
================================================================

``make -k signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` on a clean clone
of 069d91e with an empty build folder, started at 12:16 on a machine whose
build cache was empty. It made every stage from synthesis on; the clock
tree stage put in the same six long-leaf repeaters as the trial of
``cts_slew.rst``, and the global route summary gives that trial's figures
(73,366 cells, 1,427 clock buffers, setup -0.3 ps at SS, hold +10.5 and
+10.0 ps at SS and FF, overflow 0).

A CI rehearsal ran beside synthesis and placement: ``.ci/run`` on another
clean clone of 069d91e with an empty HOME, from 12:16. It passed, with
``make ci`` taking 19 min 27 s (1,172 s with the package install); the
function checks ended at 12:21:54 and the flow through placement at 12:35.
A second rehearsal, on a clean clone of 02505ef (the route patch stage and
its Makefile rule), ran from 16:39 beside the record run of
``signoff_4.rst`` on twelve threads and passed, with ``make ci`` taking
27 min 39 s (1,663 s in all) on the loaded machine.

.. list-table:: stage times
   :header-rows: 1

   * - Stage
     - Start
     - End
   * - synthesis
     - 12:16
     - 12:21
   * - floorplan, grid, scan swap, placement, stitch, repair
     - 12:21
     - 12:34
   * - clock tree
     - 12:34
     - 12:48
   * - global route
     - 12:48
     - 12:53
   * - detailed route (twelve threads)
     - 12:53
     - 14:33
   * - ECO (second run, see below), final, GDS
     - 14:55
     - 15:05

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
     - 15,032
     - 31 min 49 s
     - 5 h 54 min
   * - 2
     - 1,103
     - 45 min 23 s
     - 8 h 30 min
   * - 3
     - 481
     - 12 min 16 s
     - 2 h 9 min
   * - 4
     - 10
     - 5 min 7 s
     - 44 min
   * - 5 to 18
     - 2, then 1, then 0 at pass 18
     - about 4 min in all
     -

The route ended with no marker after 1 h 38 min (17 h 42 min of processor
time, 28.4 GB peak), against 2 h 5 min for the fourth route
(``route_4.rst``), whose first pass left 15,037 markers. The machine was
another of the same size; the pass times are not comparable one for one.
Wire: 460,720 um (M2 102,727, M3 186,036, M4 80,513, M5 65,400, M6 21,767,
M7 4,274) and 689,652 vias.

ECO
---

The first ECO run on this route (flow of 069d91e) swapped twelve
registers to a slower threshold and then let the hold repair add two
buffers for endpoints at +3.8 ps, inside its 5 ps margin. The detailed route
that followed covered the whole die: 377 markers 12 minutes into its first
pass, at 30%. It was stopped, and the ECO stage of a6092be adds buffers and
delay cells only when hold is negative after the swaps. Rerun on the same
routed database::

   hold swaps 12
   hold after the swaps, ps (worst at SS and FF): 5.5602744852967 3.7905512213971204; buffers allowed: 0
   slack after the repairs, ps (setup and hold at SS, then at FF, each worst and total): 15.590861997109084 0.0 5.5602744852967 0.0 193.45303214485983 0.0 3.7905512213971204 0.0
   cells resized 0, swapped to another threshold 12, buffers added 0
   eco: nothing changed, so no detailed route

Before the ECO the routed database had hold at -2.3 ps at SS and -4.3 ps
at FF (``5_3_before_eco.txt``); the swaps left +5.6 and +3.8 ps, on the
flow's own extraction.

Route patch
-----------

The whole sign-off run on the final database of the ECO above (run 4 of
``signoff_4.rst``) failed one routing item: a corner spacing on M2 between
``_000620_`` and ``_043679_`` at 52.479 40.905 um, which the router had not
reported. The router's rule check (``drt::check_drc``) on a 9 x 8 um box
around it found the same marker on ``5_2_route.odb``, so the route itself
holds it, not the ECO's swaps (none lies within 20 um). The DEF of the two
nets shows the cause: a router patch of ``_043679_``, 18 nm wide, ends 8 nm
to the right of and 18 nm above the convex corner of ``_000620_``'s VIA23
enclosure, both under the 20 nm of the rule. Taking the patch away moves the
marker to a corner with a third net (``_001498_``); moving it to the other
end of the wire does the same. An 18 nm extension of ``_000620_``'s M2 under
the patch turns the two corners into a parallel run at 18 nm and leaves the
box with no marker; 27 and 36 nm extensions did as well.

The new stage ``flow/route_patch.tcl`` adds the rows of
``flow/route_patches.csv`` to the ECO database. The rule check keeps the
design it read first, so the stage runs twice: the first run must find a
marker naming the row's net in its box, applies the patch and writes a
temporary database; the second must find no marker in the box and then
names the database ``5_4_patch.odb``, which the final stage reads. Each
run fails on the wrong input: the second run on the unpatched database
stopped with the corner spacing marker, the first on the patched one with
"no marker names _000620_". In ``make final`` of 02505ef::

   route_patch: row 1, _000620_ on M2: 1 markers in the box before the patch
   route_patch: 1 patches applied
   route_patch: row 1, _000620_ on M2: no marker in the box after the patch
   route_patch: 1 patches checked

The patch list belongs to this route: after a new detailed route the first
run stops unless the same marker comes back.
