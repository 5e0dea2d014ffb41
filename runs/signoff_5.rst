Uninterrupted rebuild of release 1.0.1
======================================

``make -k signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` ran without a
stop in a clean clone of 93995fe on an empty build folder
(``/var/cache/mud-rebuild``, the folder linked as ``build``), from 19:22:56
to 22:22:27 on 21 December: 2 h 59 min 31 s of wall time. 93995fe is the
commit that made the final stage write the hand-off LEF; every commit after
it up to the release changes only the hand-off rules (``flow/handoff.mk``,
``flow/handoff/``), documents and records, none of them an input of a stage
of ``make signoff`` (``git diff --stat 93995fe 8e6718a``: 18 files, all
under ``flow/handoff``, ``doc``, ``runs`` or the README). Then, in the same
clone checked out at 8e6718a, ``make -j2 handoff`` ran on the new final
database. The detailed route overlapped the hand-off work of
``abutment.rst`` (models of release 1.0.1), which ran two to four
sessions beside it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Done at
     - Wall time
   * - synthesis
     - 19:28:20
     - 5 min 24 s
   * - floorplan, grid, scan swap, placement, stitch, repair, report, picture
     - 19:42:05
     - 13 min 45 s
   * - clock tree
     - 19:54:54
     - 12 min 49 s
   * - global route
     - 19:59:44
     - 4 min 50 s
   * - detailed route (twelve threads)
     - 21:23:16
     - 1 h 23 min 32 s (router 1 h 22 min 5 s, 18 passes, 0 markers)
   * - extraction, ECO, route patch, final, GDS, LEF
     - 21:33:52
     - 10 min 36 s
   * - sign-off run (``-j 8 --record``)
     - 22:08:41
     - 34 min 49 s
   * - own checks
     - 22:22:27
     - 13 min 46 s

The router's passes had the same marker counts as those of ``route_5.rst``
(15,032 after the first, 1,103 after the second, 0 after the eighteenth),
and the routed SPEF is the same as that build's, line for line after the
date. The ECO stage made the same twelve threshold swaps and no buffer, and
the route patch stage found the corner spacing of ``route_5.rst`` in its
row's box before the patch and none after, in its two runs. The final
database is the release database byte for byte (``cmp`` of
``6_final.odb``), and so are the final netlist, the DEF and the LEF; the GDS
differs only in its structures' time stamps (972 bytes), and the final SPEF
only in its date.

Verdict
-------

::

   SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. The
``runs/signoff.csv`` that the run wrote in the clone is the committed file
unchanged (``git status`` clean after the run): all 14 recorded figures are
the same. Every figure of the run's ``report.json`` equals the release run's
(``signoff_4.rst``) except the bench's simulation time (6.7 s against
9.3 s), the GDS's hash and the items of ``record``.

Own checks, all passed (``make -k checks`` as part of the target):

* scan shift: ``SCAN SHIFT PASS``;
* four-state reset: ``XCHECK PASS``;
* port-register clocks: ``port_clocks: PASS``, the LTF input registers up to
  +28.7 ps from the mean at SS, the estimate outputs down to -20.2 ps (limit
  30 ps), as in the release run;
* utilization over the L: 57.4% (limit 62%);
* SLVT share: 6.2% (4,522 of 73,366 cells);
* flops outside every clock gate: 36 of 10,297 (limit 200);
* power ratios on the final netlist with its SPEF: idle 0.071, two streams
  0.505 (limits 0.15 and 0.65).

Against the README's table
--------------------------

.. list-table::
   :header-rows: 1

   * - README row
     - README figure (release run)
     - This run
   * - core clock, func
     - +9.0 ps at SS, +128.9 at TT, +186.7 at FF
     - +8.976, +128.933, +186.679 ps: same
   * - hold, func
     - +5.6 ps at SS, +7.6 at TT, +3.8 at FF
     - +5.560, +7.625, +3.791 ps: same
   * - shift
     - setup +464.5 ps at SS; hold +5.6 at SS, +3.8 at FF
     - +464.454 ps; +5.560, +3.791 ps: same
   * - APB clock
     - met
     - met (8.000 ns)
   * - port budgets
     - ``sdc``, ``constrained`` and ``exceptions`` pass
     - pass, pass, pass
   * - clock insertion and skew
     - 440.5 ps at SS (335.7 TT, 276.9 FF), skew 139.2 ps, port registers
       within 28.7 ps
     - 440.5, 335.7, 276.9 ps; 139.2 ps; 28.7 ps: same
   * - clock slew
     - 50.8 ps at TT
     - 50.759 ps: same
   * - latency
     - 1,477 cycles worst
     - 711 to 1,477: same
   * - function
     - bench 16 of 16, lines 99.4%, branches 98.3%, mutants 93.3% and 85.0%
     - same
   * - equivalence
     - netlists and RTL pass
     - ``equiv`` and ``rtl`` pass
   * - SLVT share
     - 6.2%
     - 6.2%
   * - idle power
     - 7.1%
     - 7.1%
   * - two-stream power
     - 50.5%
     - 50.5%
   * - flops outside every clock gate
     - 36
     - 36
   * - utilization
     - 57.4% final
     - 57.4%
   * - outline
     - 220.32 x 230.58 um, 50,801 um2
     - same
   * - cells
     - 65,531 synthesized, 73,366 placed
     - same
   * - static IR drop
     - 1.16% (8.09 mV)
     - 1.156% (8.089 mV): same
   * - signals on M1 to M7
     - M2 to M7, 460,720 um
     - 460,720 um on M2 to M7: same
   * - DRC and LVS
     - DRC 0 (111 of 552 windows), LVS pass, routing 0
     - same
   * - detailed route
     - 0 markers after 18 passes, 1 h 38 min
     - 0 markers after 18 passes, 1 h 22 min
   * - scan
     - eight chains, shift simulation passes
     - same
   * - power (workload, TT)
     - 49.85 mW
     - 49.849 mW: same

Hand-off
--------

The clone was checked out at 8e6718a 25 s after the sign-off target ended,
and ``make -j2 handoff`` ran from 22:22:52 to 22:37:39 (14 min 47 s), so
the two targets took 3 h 14 min 43 s from the empty folder. Every target
passed::

   compare: 5592 figures, 0 failures (limit: 1 ps of optimism)
   trial_compare: 0 failures (limit: 1 ps of optimism)
   check_lef: build/mud/handoff/mud.lef, 704 pins, 1222 obstructions, 0 failures
   check_routes: 702 nets, 702 routed, 0 open, 0 violations
   readback: mud.v with 73374 instances and 702 ports
   readback: mud_ss.spef and mud_func.sdc, setup slack at SS 8.9 ps
   read_gds: build/mud/handoff/mud.gds, top cell mud, 162 cells, 220.320 x 230.580 um

and the placement check's eight lines are those of ``abutment.rst``. The
four models, the LEF, both SDC files, ``compare.txt``, the trial's
``timing.txt`` and ``placement.txt`` are the same files, byte for byte, as
those written on the release database (``abutment.rst``, models of release
1.0.1).

CI rehearsal
------------

``.ci/run`` in a clean clone of f8bee6b with an empty HOME, from 22:31 to
22:53, its first six minutes beside the hand-off above: ``make ci`` passed
in 21 min 32 s (model tests, four-state reset, the gating rules' twelve
runs, sign-off's lock, design, bench, coverage and mutants, the flow through
placement with its floorplan check, and the early sign-off run).

