Fifth clock tree and third global route: the full rebuild
=========================================================

Every stage was rebuilt from the RTL of 8de2cad with ``make place`` and
``make route`` under ``build/mud`` on an empty build folder, with the flow of
6cb2d44: damped gate balancing, half of M2 and 55% of M3 offered in global
routing, one free site to the right of every cell that detailed placement
moves from the clock tree on, and the router on ten pinned threads. Synthesis,
floorplan, grid, scan, placement and repair took 28 minutes, the clock tree
24, global route with its repairs 35. Each OpenROAD stage ran on 6 threads.

Placement
---------

63,397 cells, 9,394.1 um2, setup WNS +0.2 ps at SS (ideal clocks, placement
parasitics), channels 31.0 to 33.6% full. The figures equal those of
``place_4.rst``, as the netlist and the stages up to placement are the same.

Clock tree
----------

The register tree has a mean arrival of 660 ps at SS before balancing, and
late arrivals from 359 to 828 ps. The damped passes still move gates in every
pass, though fewer each time::

   pass 1: worst group 97.3 ps from the mean of 660.0 ps, 180 clock pins moved
   pass 3: worst group 48.0 ps from the mean of 675.0 ps, 118 clock pins moved
   pass 6: worst group 53.0 ps from the mean of 672.7 ps, 59 clock pins moved
   clock pins delayed by a buffer: 35
   control.start_sampled$_SDFF_PP0_: 8 gate enables, slack -147.7 ps, flop moved to delaynet_194_clk at 523.1 ps

.. list-table:: func, SS setup and SS/FF hold, after each stage's repairs
   :header-rows: 1

   * - Figure
     - Clock tree (placement parasitics)
     - Global route (global-route parasitics)
   * - setup WNS / TNS, SS (ps)
     - -20.2 / -160
     - -29.2 / -236
   * - setup WNS, FF (ps)
     - +176.8
     - +180.0
   * - hold WNS / TNS, SS (ps)
     - +15.2 / 0
     - -23.9 / -87
   * - hold WNS / TNS, FF (ps)
     - +6.7 / 0
     - -41.4 / -788
   * - cells
     - 74,198
     - 75,970
   * - hold buffers
     - 6,144
     - 7,124
   * - clock buffers
     - 1,486
     - 1,486
   * - SLVT cells
     - 6,809
     - 6,863 (9.0%)
   * - utilization over the L
     - 58.3%
     - 58.8%

Global route
------------

No overflow. Usage of the offered capacity: M2 43.5%, M3 68.4%, M4 25.1%,
M5 57.8%, M6 16.2%, M7 36.1%; 1,075,013 um of wire. The channel mouths peak at
97 to 100% (``reports/5_1_mouths.txt``). The first route needed seven extra
iterations to clear its overflow.

Setup after global route misses on three budgets that end on clock gates or
on report registers that the tree clocks early:

- ``datapath_gate.icg/ENA`` -29.2 ps, launched by ``control.start_sampled``,
  which the tree clocks 150 ps early so that its eight gate enables are met;
- ``est_tready`` into the estimate slots' entry gates, -16.8 ps: the gates are
  clocked at 438 ps, 234 ps before their registers, and the ICGx1 setup time
  is 71.5 ps at SS;
- ``rpt_ready`` into ``summary.rpt_data``, -17.9 ps.

Hold after global route misses on 51 endpoints at FF, all but two of them the
report registers behind ``rpt_ready``. The hold repair of the stage inserted
one buffer and resized 141 cells, and stopped (RSZ-0064). The worst path
(``summary.rpt_data[22]``, -41.0 ps at FF) is launched by the input budget,
counted from the reference register ``combine.antenna[2].symbol[0].slot[10]``
at 348 ps, and captured by the report gate's branch at 468 ps. At SS the same
two arrivals are 697 and 665 ps. The report branch has fewer chain buffers
and an ICGx1 that drives a long wire (85 ps at FF, 101 ps at SS), so its delay
scales less between the corners than the reference's does, and the 5% early
and late derates on 660 ps of insertion take another 66 ps out of the window.
``summary.rpt_data[16]`` misses both setup at SS (-17.9 ps) and hold at FF
(-35.9 ps), so no data-side fix can close it: the tree needs less insertion
delay, or branches of the same make-up as the reference's.

A hand trial of hold repair (a delay cell before the input pin on the
shortest path nearest the endpoint, where setup has room) placed 32 cells and
left the worst endpoint unchanged, so it was not put in the flow.

``scripts/port_clocks`` on the tree database (placement parasitics) fails::

   ltf       input  clk   slow    +57.8
   trigger   input  clk   slow   -131.8   (control.start_sampled)
   scan      input  clk   slow    -49.1
   ltf       output clk   slow    +38.1
   estimate  output clk   slow    +33.8
   report    output clk   slow    +30.4

ECO trial on the global route
-----------------------------

The threshold ECO stage (``flow/eco.tcl``), run on the global-route database
with global-route parasitics read again after every swap, took setup at SS
from -29.2 to -17.9 ps (TNS -238 to -86 ps) with 94 swaps and left hold
unchanged. Two earlier drafts of the stage made hold worse: swapping the
clock gates to SLVT clocked whole branches earlier (hold at FF -41 to -48
ps), and swapping the launch flop of ``control.start_sampled`` with its hold
buffers took hold at FF to -63 ps. Both were taken out.

Detailed route
--------------

The router ran 22 passes (iterations 0 to 21) in 3 h 9 min on ten threads (29 h 47 min of CPU,
30.6 GB at its peak) and ended with no violation. Violations after each pass
that printed a count::

   20,876  1,465  679  18  4  4  1  1  1  1  1  1  1  1  1  1  1  0

The first pass took 51 minutes, the second about 80 and the third about 40;
the other nineteen took about 17 minutes together. The antenna check finds nothing, as the kit has no
antenna rules.
