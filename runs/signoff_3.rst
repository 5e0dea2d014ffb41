Whole sign-off run of the rebuilt design, after the port swap
=============================================================

``signoff run signoff/mud.toml -j 8 --record`` (signoff 1.6d) on the final
database, SPEF and GDS that ``make final`` built from the synthesis of
ca625a6 (RTL of 8de2cad), the flow of b3677b9 to the detailed route
(``route_4.rst``) and the ECO stage of 81a12c5 (``eco.rst``: four hold
swaps and the faster twin for the leaf of the late LTF input registers, no
wire changed), with the configuration and pending list of b74ba65. It ran
every check, both modes and the corners SS, TT and FF, in 48 minutes
(09:33 to 10:21), beside a clock tree trial on six threads, and wrote
``runs/signoff.csv``. The run before it is ``signoff_2.rst``.

Verdict::

   SIGNOFF OPEN mud (not signed off): 27 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two failed items are the pending rows of clock slew at TT::

   fail slew/func/TT: 68.447 ps (at most 60), capture.buffer_enable[2]$_SDFF_PP0_/CLK; 4 of 10298 pins over
   fail slew/shift/TT: 68.447 ps (at most 60), capture.buffer_enable[2]$_SDFF_PP0_/CLK; 4 of 10298 pins over

SIGNOFF OPEN is not signed off. The repeater for those four pins is tried
in ``eco.rst`` and ``cts_slew.rst``.

Figures
-------

From ``build/signoff/mud/report.json`` of this run. Wire, vias, cells, area,
DRC, LVS, IR drop, power, latency and mutants are the same as in
``signoff_2.rst``, since the swap changed one cell's threshold only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, func
     - +19.1 ps at SS, +132.1 at TT, +186.8 at FF (+187.9 before)
   * - hold, func
     - +6.7 ps at SS, +5.6 at TT, +4.7 at FF (+5.3 before)
   * - setup, shift
     - +478.1 ps at SS, +604.2 at TT, +677.5 at FF
   * - hold, shift
     - +6.7 ps at SS, +5.6 at TT, +5.3 at FF
   * - clock
     - mean register arrival of ``clk`` 437 ps at SS, 333 at TT, 274 at FF;
       skew 119 ps; port skew 28.9 ps (30.3 before); ``pclk`` 134 ps at SS;
       worst clock-pin slew 68.4 ps at TT
   * - wire, vias
     - 459,788 um, 687,427
   * - cells
     - 73,173 placed, 65,531 synthesized, area 10,606 um2
   * - DRC, LVS, IR drop
     - pass (the deck on 111 of 552 windows), pass, 1.15% (8.07 mV)
   * - power (workload, TT)
     - 49.88 mW, of which 37.68 mW is the macros' and 4.02 mW the clock's
   * - bench
     - latency 711 to 1,477 cycles (bound 2,400); mutants 93.3% (control
       85.0%), survivors 7, 29, 91, 98, 107

The faster leaf brought its registers' clock 1.4 ps earlier, and hold at FF
fell by 0.6 ps on the paths it launches or captures; it stays met.

Own checks on the final database
--------------------------------

``make -k checks`` on the same database, beside the run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``scripts/scan_shift build/mud/6_final.v``)
     - pass
   * - four-state reset (``scripts/xcheck``)
     - pass
   * - port-register clocks (``scripts/port_clocks`` with ``6_final.spef``)
     - pass: LTF inputs up to +28.9 ps from the mean at SS (+30.3 before),
       trigger +28.4, report -23.2, estimate -22.2, scan -18.2, APB +2.8 ps
   * - utilization over the L
     - 57.3% (limit 62%)
   * - SLVT share
     - 6.2% (4,535 of 73,173)
   * - flops outside every clock gate
     - 36 (limit 200)
   * - power ratios, final netlist with SPEF
     - pass: idle 6.9%, two-stream 50.4% of the workload's 35.42 mW (cells
       and macros); limits 15% and 65%
