Whole sign-off run of the routed design
=======================================

``signoff run signoff/mud.toml -j 8 --record`` (signoff 1.6d) on the final
database and GDS that ``make final`` built from the RTL of 8de2cad with the
flow of 1f997fd (``cts_route_5.rst``), configuration of 1b12b5d. The final
stage then still wrote its own timing reports with one corner's parasitics
missing, which 1f997fd mended; its database, DEF, netlist and GDS are the
same. It ran every
check, both modes and the three corners SS, TT and FF, in 41 minutes, and
wrote ``runs/signoff.csv``.

Verdict: ``SIGNOFF FAIL mud (not signed off): 24 passed; failed: rtl, slack,
clocks, electrical``. The failing items stand in ``signoff/pending`` with
their figures; the shift-mode hold rows use this run's figures, under the
constraint it ran with.

.. image:: route.png

The routed layout (``build/mud/6_final.png``, shrunk by
``scripts/small_picture.py``): banks N top left and E bottom right, the FFT's
notch in purple, M2 to M7 signal wires.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, placement, crossings, bench, coverage,
       equiv, grid, lvs, parasitics, corners, macros, power, ir, routing,
       exceptions, constrained, sdc, gatesim, drc, mutants, goals
     - pass
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable (nothing frozen, no antenna rules on the kit, no
       rebuilt view, no hardened block inside, no fault listed; the record
       was written by this run)
   * - rtl
     - fail: 159 of 10,341 registers' next states differ from the RTL, 107
       registers of the final netlist have no partner; 369 of 369 outputs,
       every register's clock and reset, and 1,112 macro inputs proved equal
   * - slack
     - fail: setup, output setup and hold in func; hold in shift (below)
   * - clocks
     - fail: port skew at SS, TT and FF; clock slew at TT
   * - electrical
     - fail: 913 SI pins over the 0.32 ns slew limit at SS (both modes);
       13 ports meet logic with no buffer

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die (bounding box of the L)
     - 220.32 x 230.58 um, 50,801 um2; core 218.16 x 228.42 um
   * - L area, utilization over it
     - 38,101 um2, 58.8% (cells and macros, ``scripts/utilization``)
   * - cells, cell area
     - 75,970 placed, 11,171.5 um2; 65,581 in the synthesized netlist
   * - wire
     - 919,828 um and 819,852 vias: M2 106,721, M3 255,055, M4 105,496,
       M5 258,254, M6 56,849, M7 137,453 um
   * - router violations, DRC, LVS
     - 0, 0 (258 rules on 111 of the die's 552 windows, which the deck
       samples; 49,847 markers in 16 rules that stock blocks also break are
       not judged), 0 opens and 0 shorts of 77,322 nets
   * - static IR drop
     - VDD 1.09% (7.62 mV), VSS 1.15% (8.07 mV), both at
       ``antenna[7].buffer.memory``, fed at the M9 pins
   * - power (workload, TT)
     - 51.69 mW, of which 37.70 mW is the macros' and 4.50 mW the clock's
   * - clock
     - mean register arrival of ``clk`` 604 ps at SS, 446 at TT, 360 at FF;
       skew 217 ps; ``pclk`` 153 ps at SS
   * - bench
     - latency 711 to 1,477 cycles (bound 2,400); lines 99.4%, branches
       98.3%; mutants 86.7% (control 85.0%)

Worst paths per mode and corner
-------------------------------

.. list-table:: slack in ns; paths from sign-off's own extraction, one corner at a time
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - -0.0346, ``combine.antenna[1].lane.high_q[0]`` to
       ``combine.antenna[1].lane.total_q[12]``; 17 endpoints, -0.226 in all;
       output setup -0.0016 at ``rpt_data[22]``
     - -0.0103, ``rpt_ready`` to ``summary.rpt_data[22]``; 3 endpoints
   * - func, TT
     - +0.1123
     - -0.0216, ``control.sequence_number[4]`` to ``summary.rpt_data[28]``;
       9 endpoints
   * - func, FF
     - +0.1655
     - -0.0305, ``control.sequence_number[4]`` to ``summary.rpt_data[28]``;
       33 endpoints
   * - shift, SS
     - +0.3182
     - -0.4539, ``bridge.request`` to ``registers.request_sync.stage1`` (D);
       838 endpoints
   * - shift, TT
     - +0.5021
     - -0.3349, ``bridge.wdata[25]`` to ``registers.profiles[2].cfg[25]`` (D);
       844 endpoints
   * - shift, FF
     - +0.6003
     - -0.2728, as at TT; 868 endpoints

The flow's own figures on the same database and SPEF, both corners in one
session (``reports/5_3_before_eco.txt``): setup -34.6 ps at SS, hold -17.3 ps
at SS and -33.5 ps at FF, which agree with sign-off's SS setup to the
picosecond and its FF hold within 3 ps.

In func, the hold misses are the report registers behind ``rpt_ready`` and
the sequence number, which the report branch of the tree clocks late at the
fast corners (``cts_route_5.rst``). The setup misses are the accumulate,
multiply and combine sums of antenna pair 0 and 1 and the report registers.
The ECO stage found 47 threshold swaps for them, but the swaps made hold
worse and were taken back, so the stage left the database unchanged.

In shift, every hold miss ends on a scan flop's D (813) or a clock gate's
ENA (25), none on an SI. Neither is captured while ``scan_en`` is high.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``scripts/scan_shift build/mud/6_final.v``)
     - pass: eight chains, 1,290 x 2 and 1,289 x 6 flops
   * - four-state reset (``scripts/xcheck``)
     - pass
   * - port-register clocks (``scripts/port_clocks`` with ``6_final.spef``)
     - fail, 154 port registers over 30 ps: trigger -146.2 ps at SS
       (``control.start_sampled``), scan inputs +67.4, report inputs and
       outputs +57.3, LTF inputs -33.8, estimate +32.4; APB within 3.3 ps
   * - utilization over the L
     - 58.8% (limit 62%)
   * - SLVT share
     - 9.0% (6,863 of 75,970)
   * - flops outside every clock gate
     - 36 (limit 200)
   * - power ratios, final netlist with SPEF
     - idle 7.5% (1.10 of 14.71 mW), two-stream 50.5% (7.43 mW); limits 15%
       and 65%; standard cells only
   * - floorplan and hand-off LEF (``make final``)
     - pass: 704 pins, 36 obstructions, notch free

Shift-mode hold and a constraint tried after the run
----------------------------------------------------

False paths to every scan flop's D pin and every clock gate's ENA pin in
``constraints/mud_shift.sdc`` were tried after this run, since nothing is
captured there while ``scan_en`` is high. A run of
``sdc,constrained,exceptions,slack`` on them left shift hold met at SS and
TT and -5.1 ps at FF on six SI links (``capture.sample[17]`` to
``combine.antenna[2].lane.high_i[1]``), but ``constrained`` then failed: the
false paths also took away the only bound on the clk-pclk crossings in shift
(835 paths from pclk to clk, 35 the other way). The constraint was taken out
again, and the shift items stay pending with this run's figures. Hold-only
false paths (``set_false_path -hold``) keep the setup bound and are the next
try.

What to try next
----------------

- A clock tree with less insertion delay: 604 ps of mean arrival puts 5%
  derates of about 30 ps on each side of every port budget, and the report
  branch's ICGx1 driving a long wire scales differently between corners from
  the buffered branches. Gates next to their registers with a strong buffer
  on their output, and no delay chains below them, would cut both.
- ``control.start_sampled``: its eight gate enables need it 146 ps early at
  SS; with gates clocked near their registers it could sit at the mean.
- Slew on SI pins: repair after the hold buffers, whose HB cells drive long
  scan links; and a buffer at each of the 13 ports that meet logic directly.
- The rtl check's unpaired registers: synthesis stores each eight-element
  register array of the multiply and accumulate banks as two 64-bit words
  (``multiply.product_ii[0][0..63]``, ``[1][0..63]``), so names no longer
  match the RTL's elements. Keeping those arrays as registers in synthesis
  should let the check pair them.
- A hold ECO with incremental routing: the hand trial on the global route
  placed delay cells on 32 endpoints' short branches.
