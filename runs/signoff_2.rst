Whole sign-off run of the rebuilt design
========================================

``signoff run signoff/mud.toml -j 8 --record`` (signoff 1.6d) on the final
database, SPEF and GDS that ``make final`` built from the synthesis of
ca625a6 (RTL of 8de2cad), the flow of b3677b9 to the detailed route
(``route_4.rst``) and the ECO stage of 56b7b3e (``eco.rst``), with the
configuration and pending list of 56b7b3e. It ran every check, both modes
and the corners SS, TT and FF, in 48 minutes, and wrote ``runs/signoff.csv``.
The earlier whole run of the first routed design is ``signoff.rst``.

Verdict: ``SIGNOFF FAIL mud (not signed off): 24 passed; failed: rtl, slack,
clocks, electrical``. Of the 16 failed items, 14 are pending rows of the
earlier run under which nothing fails any more (``nothing fails under the
pending row ...: remove the row``): the rtl registers, setup, output setup
and hold in func at every corner, hold in shift at FF, port skew at SS, TT
and FF, slew on scan inputs at SS in both modes, and the ports without a
buffer. Those rows were removed. The two failures left are one figure:

::

   fail slew/func/TT: 68.447 ps (at most 60), capture.buffer_enable[2]$_SDFF_PP0_/CLK; 4 of 10298 pins over
   fail slew/shift/TT: 68.447 ps (at most 60), capture.buffer_enable[2]$_SDFF_PP0_/CLK; 4 of 10298 pins over

Their pending rows now give this figure and its cause. A run of the four
failed checks alone with the new pending list follows below.

.. image:: route.png

The routed layout (``build/mud/6_final.png``, shrunk by
``scripts/small_picture.py``): bank N top left, bank E bottom right, the
FFT's notch in purple.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, bench, crossings, coverage, placement,
       equiv, grid, macros, lvs, parasitics, gatesim, corners, power, ir,
       exceptions, constrained, sdc, routing, drc, mutants, goals
     - pass
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable (nothing frozen, no antenna rules in the kit, no
       rebuilt view, no hardened block inside, no fault listed; the record
       was written by this run)
   * - rtl
     - 7 of 8: every register pairs with the RTL now; the one failed item is
       the stale pending row
   * - slack
     - 36 of 42: every mode and corner met; the six failed items are stale
       pending rows
   * - clocks
     - 14 of 19: port skew met at every corner; clock slew at TT 68.4 ps on
       4 pins in both modes; three stale pending rows
   * - electrical
     - 13 of 16: every slew, capacitance and port-buffer item met; three stale
       pending rows

Figures
-------

From ``build/signoff/mud/report.json`` of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die (bounding box of the L)
     - 220.32 x 230.58 um, 50,801 um2; core 218.16 x 228.42 um
   * - cells, cell area
     - 73,173 placed, 10,606.2 um2; 65,531 in the synthesized netlist;
       10,297 registers
   * - wire
     - 459,788 um and 687,427 vias: M2 102,594, M3 185,193, M4 80,521,
       M5 65,680, M6 21,567, M7 4,234 um (919,828 um in ``signoff.rst``)
   * - router violations, DRC, LVS
     - 0; 0 (the deck on 111 of the die's 552 windows; 43,968 markers in 15
       rules that stock blocks also break are not judged); pass
   * - static IR drop
     - 1.15% (8.07 mV), fed at the M9 pins
   * - power (workload, TT)
     - 49.88 mW, of which 37.68 mW is the macros' and 4.02 mW the clock's
   * - clock
     - mean register arrival of ``clk`` 437 ps at SS, 333 at TT, 274 at FF
       (604, 446, 360 in ``signoff.rst``); skew 119 ps; port registers within
       30.3 ps of the mean; ``pclk`` 134 ps at SS; worst clock-pin slew
       68.4 ps at TT
   * - bench
     - latency 711 to 1,477 cycles (bound 2,400); lines 99.4%, branches
       98.3%; mutants 93.3% (control 85.0%)

Slack per mode and corner
-------------------------

.. list-table:: worst slack in ps, sign-off's own extraction
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +19.1
     - +6.7
   * - func
     - TT
     - +132.1
     - +5.6
   * - func
     - FF
     - +187.9
     - +5.3
   * - shift
     - SS
     - +478.1
     - +6.7
   * - shift
     - TT
     - +604.2
     - +5.6
   * - shift
     - FF
     - +678.6
     - +5.3

The flow's own figures on the same database agree: setup +19.1 ps at SS and
hold +6.7 ps at SS and +5.3 ps at FF (``build/mud/reports/5_3_eco.txt``).
The worst func hold paths at FF are scan links from one flop's QN to the
next flop's SI, the four worst of which the ECO's threshold swaps lifted
from +1.4 ps.

Clock slew at TT
----------------

The four clock pins over 60 ps at TT are capture registers on the net of the
leaf buffer ``clkbuf_2_2_0_capture.control_clk`` (BUFx12f): ten registers
(``capture.buffer_enable[0..3]``, ``buffer_address[1,2,7]``,
``slot_keep[0,3]``, ``slot_select[3]``) that drive the macros' enables and
addresses and sit near macros of both banks, so that one leaf net spans the
L. At SS and FF every clock pin is within its limit. A fix belongs in the
tree: a cluster limit for the capture branch, or a buffer per bank, which
needs a new tree and route.

Own checks on the final database
--------------------------------

``make -k checks`` on the same database, after the run; the scan shift and
power ratio were run again after c7b6061, which gave them a model of the
ICGx4 clock gate that the tree now uses (both stopped on ``no model for
ICGx4_ASAP7_75t_R`` before):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``scripts/scan_shift build/mud/6_final.v``)
     - pass: chains of 1,288 and 7 x 1,287 flops, parity, lockup latch,
       ``ce_in`` low on 8 of 8 macros, 239 of 239 gates open, 168 s
   * - four-state reset (``scripts/xcheck``)
     - pass
   * - port-register clocks (``scripts/port_clocks`` with ``6_final.spef``)
     - fail: 6 LTF input registers up to 30.3 ps from the mean at SS (the
       specification's own check allows 30.0 ps); trigger +28.4, report
       -23.2, estimate -22.2, scan -18.2, APB +2.8 ps
   * - utilization over the L
     - 57.3% (limit 62%)
   * - SLVT share
     - 6.2% (4,534 of 73,173)
   * - flops outside every clock gate
     - 36 (limit 200)
   * - power ratios, final netlist with SPEF
     - pass: idle 6.9%, two-stream 50.4% of the workload's 35.41 mW (cells
       and macros); limits 15% and 65%
   * - floorplan and hand-off LEF (``make final``)
     - pass: 704 pins, 36 obstructions, notch free; scan links 3.3 um mean

The failed checks again, with the new pending list
--------------------------------------------------

``signoff run signoff/mud.toml --only rtl,slack,clocks,electrical -j 8 --out
build/signoff-pending`` on the same database, after the stale rows were
taken out of ``signoff/pending`` and the clock slew rows rewritten::

   PASS  electrical   13 of 13 items passed, 604 s
   PASS  slack        36 of 36 items passed, 606 s
   PASS  rtl          7 of 7 items passed, 663 s
   OPEN  clocks       14 of 16 items passed, 1401 s
   SIGNOFF PARTIAL mud (not signed off): 3 passed; open: clocks; ...

So every failure of the whole run is now on the pending list, and the only
open sign-off item is the clock slew at TT. A whole run with this list would
end in SIGNOFF OPEN at best, which is not signed off; none was made.
