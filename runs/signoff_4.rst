Whole sign-off runs of the clean rebuild
========================================

These runs judge the design that ``make -k signoff`` built from a clean
clone on an empty build folder (``route_5.rst``): synthesis to the detailed
route from 069d91e, the ECO stage of a6092be, and for the release run the
route patch and final stages of 02505ef. The commits after 069d91e change
only the inputs of those later stages, which ``make`` redoes by content, so
a clean build of 02505ef makes the same stages. After the records were
committed, ``make final`` at c99be14 in the same clone and build folder
hashed every stage's inputs again and redid none (10 s). The run before
them is ``signoff_3.rst``.

Run 4: the ECO database
-----------------------

``signoff run signoff/mud.toml -j 8 --record`` (signoff 1.6d), started by
``make -k signoff SIGNOFF_CORES=8 SIGNOFF_FLAGS=--record`` after the final
stage, from about 15:05 to 15:49, beside ``make handoff`` on four threads.
Verdict::

   SIGNOFF FAIL mud (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failed item::

   fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _000620_ and _043679_ at 52.479 40.905 um

It is a marker that the detailed router did not report; ``route_5.rst``
traces it and the route patch stage that mends it. Every other check
passed, among them ``clocks``: the worst clock-pin slew at TT is 50.8 ps
(limit 60) in both modes, so the long-leaf repeaters of ``cts_slew.rst``
close the one item that ``signoff_3.rst`` left open, and
``signoff/pending`` is empty.

The run's ``--record`` wrote ``runs/signoff.csv`` in the clone, and that
copy was lost when the clone's file was checked out again before the next
run; ``report.json`` of the run was kept. The record of the release
database is that of the record run below.

Figures of run 4, from its ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func
     - +9.0 ps at SS (``rpt_ready`` to ``summary.rpt_data[50]``), +128.9
       at TT, +186.7 at FF
   * - hold, func
     - +5.6 ps at SS, +7.6 at TT, +3.8 at FF
   * - setup, shift
     - +464.5 ps at SS, +599.2 at TT, +671.3 at FF
   * - hold, shift
     - +5.6 ps at SS, +7.6 at TT, +3.8 at FF
   * - clock
     - mean register arrival of ``clk`` 440.5 ps at SS, 335.7 at TT, 276.9
       at FF; skew 139.2 ps; port skew 28.7 ps at SS; ``pclk`` 133.3 ps at
       SS; worst clock-pin slew 50.8 ps at TT
   * - wire, vias
     - 460,720 um, 689,652
   * - cells
     - 73,366 placed, 65,531 synthesized, area 10,623 um2
   * - DRC, LVS, IR drop
     - pass (the deck on 111 of 552 windows), pass, 1.16% (8.09 mV)
   * - power (workload, TT)
     - 49.85 mW, of which 37.69 mW is the macros' and 3.98 mW the clock's
   * - bench
     - latency 711 to 1,477 cycles (bound 2,400); mutants 93.3% (control
       85.0%), survivors 7, 29, 91, 98, 107

Release run: the patched database
---------------------------------

``make final`` of 02505ef in the same clone redid the route patch stage
(one M2 rectangle, ``route_5.rst``) and the final stage (fill, GDS, LEF)
from 15:59 to 16:04. Then::

   signoff run signoff/mud.toml --release -j 10 --out build/signoff/release

ran every check and the release bars from 16:04 to 16:38, beside the
project's own checks and ``make handoff``, with ``signoff/pending`` empty.
Verdict::

   SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The items not applicable are the sign-off's own reasons: the configuration
freezes no file, the kit has no antenna rules, no rebuilt view or hardened
sub-block is listed, and no fault is listed. ``routing`` passed all six
items (0 rule violations, 0 shorts, 0 of 74,716 signal nets open). ``record``
compared the run with the committed ``runs/signoff.csv`` of
``signoff_3.rst`` and passed all 16 items: each figure lies within 2%
(slacks within 2% of the period), setup at SS +9.0 ps against +19.1 ps
recorded. Every figure of ``report.json`` equals run 4's, except the router
violations (0 against 1) and the bench's simulation time.

Figures of the release run (the same as run 4 above):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func
     - +9.0 ps at SS, +128.9 at TT, +186.7 at FF
   * - hold, func
     - +5.6 ps at SS, +7.6 at TT, +3.8 at FF
   * - setup and hold, shift
     - setup +464.5 ps at SS; hold +5.6 at SS, +3.8 at FF
   * - clock
     - ``clk`` mean arrival 440.5 ps at SS (335.7 TT, 276.9 FF), skew
       139.2 ps, port skew 28.7 ps; ``pclk`` 133.3 ps at SS; worst
       clock-pin slew 50.8 ps at TT (limit 60)
   * - routing, DRC, LVS
     - 0 violations; DRC pass (the deck on 111 of 552 windows, 44,001
       markers in rules that stock blocks break, not judged); LVS 0 opens,
       0 shorts of 74,718 nets
   * - IR drop, power
     - 1.16% (8.09 mV); 49.85 mW on the workload at TT
   * - function
     - bench 16 of 16, lines 99.4%, branches 98.3%, mutants 93.3% (28 of
       30) and 85.0% of control (17 of 20), latency 711 to 1,477 cycles

Own checks on the final database
--------------------------------

``make -k checks`` in the clone on the patched final database, beside the
release run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``scripts/scan_shift build/mud/6_final.v``)
     - pass: eight chains, 1,288 and 7 x 1,287 flops, random D, ENA and
       inputs in every cycle
   * - four-state reset (``scripts/xcheck``)
     - pass
   * - port-register clocks (``scripts/port_clocks`` with ``6_final.spef``)
     - pass: LTF inputs up to +28.7 ps from the mean at SS, scan outputs
       +28.2, trigger +26.4, estimate outputs -20.2 ps
   * - utilization over the L
     - 57.4% (limit 62%)
   * - SLVT share
     - 6.2% (4,522 of 73,366)
   * - flops outside every clock gate
     - 36 (limit 200)
   * - power ratios, final netlist with SPEF
     - pass: idle 7.1%, two-stream 50.5% of the workload's 35.38 mW (cells
       and macros); limits 15% and 65%

Record run
----------

``signoff run signoff/mud.toml -j 12 --record --out build/signoff/record``
on the same database, from 16:39 to 17:08, beside a CI rehearsal, to write
``runs/signoff.csv`` for the release database::

   SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. The figures
written are those of the release run (setup 0.008976 ns, hold 0.003791 ns,
wire 460,720 um, cell area 10,623 um2, power 49.8493 mW); the file is
committed with this record, in place of that of ``signoff_3.rst``.
