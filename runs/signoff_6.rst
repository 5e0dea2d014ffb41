Uninterrupted rebuild of release 1.1
====================================

``make -k signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran without a
stop in a clean clone of e80e20b, the design and flow of release 1.1, on an
empty build folder (the clone's ``build`` linked to an empty folder under
``/var/cache``), from 14:09:22 to 16:10:50 on 22 December: 2 h 1 min 28 s of
wall time. It built release 1.0's final database, ran release 1.0's sign-off
configuration and the project's own checks on it, then built the ECO of
release 1.1 on that database (``make eco``), and ran the ECO's sign-off
configuration and the own checks on the ECO's database. Then, in the same
clone and on the same commit, ``make handoff`` wrote release 1.1's views
from ``build/errors_clear`` (16:16:04 to 16:35:22, 19 min 18 s). Nothing
else ran on the machine during the rebuild, which came up new with an empty
``/var/cache``: no database of an earlier build was there.

The machine of this run is faster than that of ``signoff_5.rst``: the
detailed route took 30 min 17 s here on the same twelve threads, against
1 h 23 min 32 s there, with the same marker counts after every pass.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Done at
     - Wall time
   * - synthesis
     - 14:11:45
     - 2 min 23 s
   * - floorplan, grid, scan swap, placement, stitch, repair, report, picture
     - 14:17:55
     - 6 min 10 s
   * - clock tree
     - 14:24:17
     - 6 min 22 s
   * - global route
     - 14:26:29
     - 2 min 12 s
   * - detailed route (twelve threads)
     - 14:56:46
     - 30 min 17 s (18 passes, 0 markers)
   * - extraction, ECO, route patch, final, GDS, LEF
     - 15:02:09
     - 5 min 23 s
   * - sign-off run of release 1.0 (``-j 8 --record``)
     - 15:19:09
     - 17 min 0 s
   * - own checks on release 1.0's database
     - 15:27:47
     - 8 min 38 s
   * - ECO: patched copies and their synthesis
     - 15:29:56
     - 2 min 9 s
   * - ECO: cone comparison, patch, placement and hold
     - 15:32:44
     - 2 min 48 s
   * - ECO: route in two passes, each checked (eight threads)
     - 15:39:14
     - 6 min 30 s
   * - ECO: final, GDS, LEF
     - 15:41:03
     - 1 min 49 s
   * - sign-off run of the ECO (``-j 8 --record``)
     - 16:00:51
     - 19 min 48 s
   * - own checks on the ECO's database
     - 16:10:41
     - 9 min 50 s
   * - ``make handoff`` (release 1.1's views)
     - 16:35:22
     - 19 min 18 s

The ECO stage after synthesis took 11 min 7 s (15:29:56 to 15:41:03), on
eight threads.

The router's passes had the same marker counts as those of ``route_5.rst``
and ``signoff_5.rst``: 15,032 after the first, 1,103 after the second, 481,
10, 2, 2, then 1 until the seventeenth and 0 after the eighteenth. The
route patch stage found the corner spacing of its one row in the row's box
before the patch and none after. The ECO's route passes repeated those of
``eco_errors_clear.rst``: in pass 1, 220 nets routed with 74,523 nets held as
1,209,819 obstructions, 8 new markers of the router's check, 3 of them
between two nets, so 3 neighbours were kept regular in pass 2; pass 2 routed
223 nets, 9 new markers, none between two nets.

The databases of the release build of 21 December were on the machine that
was replaced, so the rebuilt ``6_final.odb`` could not be compared with
them by ``cmp``. The comparison is by the figures below. For the next
rebuild, the sha256 prefixes of this run's files are ``0788bf7aafc453af``
(``build/mud/6_final.odb``), ``3ce9474fb8d48ca7`` (``build/mud/6_final.v``),
``ecffeaeec605c46d`` (``build/errors_clear/6_final.odb``) and
``c7a0ceb6245da3c3`` (``build/errors_clear/6_final.v``).

Verdicts
--------

::

   SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mud_errors_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. Both runs
wrote their 14 figures to the clone's ``runs/signoff.csv``, which was the
committed file unchanged afterwards (``git status`` clean): all 28 recorded
figures are those of the release runs. The ECO run's ``frozen`` check passed
on ports, pins, pin order, outline, clock tree and placement (0 changes, the
60 removed cells excepted, no ``except`` name unused) and its goals passed:
cells added 88 (at most 112), removed 60 (at most 60), nets rerouted 280 (at
most 338). Release 1.0's mutant run left survivors 7, 29, 91, 98 and 107,
as in the release run; the ECO's draw numbers them 7, 29, 91, 99 and 108,
at the same five places of the RTL, which the verification plan lists. Both
caught 93.3% (all) and 85.0% (control).

Own checks, all passed, on each database (release 1.0's, then the ECO's):

* scan shift: ``SCAN SHIFT PASS`` on both, eight chains of 1,288 and
  7 x 1,287 flops;
* four-state reset: ``XCHECK PASS`` on ``rtl/`` and on the patched copy;
* port-register clocks: ``port_clocks: PASS`` on both, LTF input registers
  up to +28.7 ps from the mean at SS, estimate outputs down to -20.2 ps
  (limit 30 ps);
* utilization over the L: 57.4% on both (limit 62%);
* SLVT share: 6.2% on both (4,522 of 73,366 cells; 4,525 of 73,394);
* flops outside every clock gate: 36 of 10,297 on both (limit 200);
* power ratios on the final netlist with its SPEF: idle 0.071, two streams
  0.505 on both (limits 0.15 and 0.65).

Hand-off of release 1.1: every view written and read back (GDS, LEF with
``check_lef`` 0 failures on 704 pins and 1,222 obstructions, netlist,
SPEF, func and shift SDC, read back with setup slack at SS 8.9 ps); the
model comparison: 16,776 figures in three cases, 0 failures, none
optimistic by more than 0.2 ps, setup at SS pessimistic by at most 5.7 ps
(``scan_in[1]``); the abutment trial routed 702 of 702 nets with 0
violations; the top timing trial gave 0 failures. The hand-off LEF equals
the rebuilt release 1.0 database's LEF (``cmp`` of
``build/errors_clear/handoff/mud.lef`` and ``build/mud/mud.lef``).

Against the README's table
--------------------------

.. list-table::
   :header-rows: 1

   * - README row
     - README figure
     - This run (release 1.0's database; the ECO's)
   * - core clock, func
     - +9.0 ps at SS, +128.9 at TT, +186.7 at FF
     - +8.976, +128.933, +186.679 ps: same; ECO +8.948, +127.040, +187.795
   * - hold, func
     - +5.6 ps at SS, +7.6 at TT, +3.8 at FF
     - +5.560, +7.625, +3.791 ps: same; ECO +5.611, +7.625, +3.781
   * - shift
     - setup +464.5 ps at SS; hold +5.6 at SS, +3.8 at FF
     - +464.454 ps; +5.560, +3.791 ps: same; ECO +464.448; +5.611, +3.781
   * - APB clock
     - met
     - met (8.000 ns) on both
   * - port budgets
     - ``sdc``, ``constrained`` and ``exceptions`` pass
     - pass on both
   * - clock insertion and skew
     - 440.5 ps at SS (335.7 TT, 276.9 FF), skew 139.2 ps, port registers
       within 28.7 ps
     - 440.5, 335.7, 276.9 ps; 139.2 ps; 28.7 ps: same; ECO 440.5, 335.7,
       276.9; 139.4; 28.7
   * - clock slew
     - 50.8 ps at TT
     - 50.759 ps on both
   * - latency
     - 1,477 cycles worst
     - 711 to 1,477 on both
   * - function
     - bench 16 of 16, lines 99.4%, branches 98.3%, mutants 93.3% and 85.0%
     - same; ECO 16 of 16, 99.4%, 98.3%, 93.3%, 85.0%
   * - equivalence
     - netlists and RTL pass
     - ``equiv`` and ``rtl`` pass on both (the ECO's against the patched
       netlist and RTL)
   * - SLVT share
     - 6.2%
     - 6.2% on both
   * - idle power
     - 7.1%
     - 7.1% on both
   * - two-stream power
     - 50.5%
     - 50.5% on both
   * - flops outside every clock gate
     - 36
     - 36 on both
   * - starting utilization over the L
     - 57.4% final
     - 57.4% on both
   * - outline
     - 220.32 x 230.58 um, 50,801 um2
     - same on both
   * - cells
     - 65,531 at synthesis, 73,366 placed
     - same; ECO 65,734 synthesized, 73,394 placed
   * - static IR drop
     - 1.16% (8.09 mV)
     - 1.16% (8.089 mV) on both
   * - signals on M2 to M7
     - 460,720 um
     - 460,720 um; ECO 461,655 um
   * - DRC and LVS
     - DRC 0 on 111 of 552 windows, LVS pass, routing 0
     - same on both
   * - detailed route
     - 0 markers after 18 passes; 1 h 22 min in the rebuild of
       ``signoff_5.rst``
     - 0 markers after 18 passes, 30 min 17 s on this machine
   * - scan
     - eight chains, shift simulation passes
     - passes on both
   * - hand-off (1.0.1)
     - models within 0.2 ps, abutment 702 of 702
     - not run on release 1.0's database here; release 1.1's below
   * - ECO of release 1.1
     - 34 registers; 88 added, 60 removed, 280 rerouted; 220 nets in two
       passes; ``frozen`` passes
     - same
   * - hand-off of release 1.1
     - 16,776 figures, none optimistic by more than 0.2 ps; trials pass;
       LEF unchanged
     - same
   * - ECO stage time
     - about 25 minutes after synthesis (ECO build of 22 December)
     - 11 min 7 s on this machine

Not run
-------

``signoff run ... --release`` was not run on the rebuilt databases; the
plain runs above wrote the record, and the committed record is the one that
the release runs compared with. The hand-off of release 1.0.1
(``HANDOFF_SOURCE=build/mud``) was not run in this rebuild. No CI rehearsal
was run for this record, which changes only documents.
