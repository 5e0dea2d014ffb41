Clock slew trial: repeaters on long leaves
==========================================

The whole sign-off run of ``signoff_2.rst`` found 68.4 ps of clock slew at
TT (limit 60 ps) on the four ``capture.buffer_enable`` registers, which the
leaf ``clkbuf_2_2_0_capture.control_clk`` drives 83 um above it beside six
registers below it. A repeater added by the ECO stage could not be routed
within a session (``eco.rst``), so the fix is tried in the tree itself.

Step
----

The step runs right after ``clock_tree_synthesis``: a
register clock pin more than 70 um from its leaf buffer goes, with the far
pins within 40 um of it, to a ``BUFx12f`` repeater halfway between the leaf
buffer and their centre. The gate tap moves of ``flow/cts.tcl`` come after
it and see the repeater's delay. It was first written as a file of its own
(``flow/cts_long_leaves.tcl`` of 81a12c5) and sourced by a copy of
``flow/cts.tcl`` for the trial below; since 069d91e it is part of
``flow/cts.tcl`` itself, with the same code.

Trial
-----

A copy of ``flow/cts.tcl`` that sources the step was run at 09:03 on
``build/mud/3_3_repair.odb`` of the build of ``route_4.rst``, in its own
folder (``/var/cache/mud-build/cts_trial``, six threads), followed by the
committed ``flow/global_route.tcl``. The step put in six repeaters::

   leaf clknet_3_5_0_control.main_clk: 4 register clock pins over 70 um from its buffer go to a repeater
   leaf clknet_2_2_0_capture.control_clk: 4 register clock pins over 70 um from its buffer go to a repeater
   leaf clknet_leaf_17_multiply.product_clock: 3 register clock pins over 70 um from its buffer go to a repeater
   leaf clknet_leaf_0_clk: 1 register clock pins over 70 um from its buffer go to a repeater
   leaf clknet_4_10_0_accumulate.clk: 3 register clock pins over 70 um from its buffer go to a repeater
   leaf clknet_leaf_1_clk: 1 register clock pins over 70 um from its buffer go to a repeater

Register clock-pin slew at SS on the placement estimate of each clock tree
database (``set_wire_rc -clock -layer M5``; on the build of ``route_4.rst``
this estimate gave 90.4 ps where the extracted route gave 73.9 ps):

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst pin
     - Pins over 40 ps
   * - build of ``route_4.rst``
     - 90.4 ps, ``capture.buffer_enable[0]``
     - 174 of 10,306
   * - trial
     - 67.5 ps, ``multiply.product_iq[6][15]`` (77.8 ps before)
     - 163 of 10,306

The trial's worst pin is 25% under the worst of the build before it, which
the extracted route had at 73.9 ps at SS and 68.4 ps at TT. Scaled by the
same ratios it would come to about 51 ps at TT; that is an estimate, not a
routed figure.

.. list-table:: clock tree and global route summaries
   :header-rows: 1

   * - Figure
     - Build of ``route_4.rst``
     - Trial
   * - cells after the tree
     - 73,100
     - 73,312
   * - clock buffers
     - 1,436
     - 1,427
   * - hold buffers after the tree
     - 7,283
     - 7,504
   * - setup WNS at SS after the tree
     - +0.4 ps
     - +0.2 ps
   * - hold WNS at FF after the tree
     - +9.3 ps
     - +13.2 ps
   * - global route overflow
     - 0
     - 0
   * - setup WNS at SS on global routes
     - +0.2 ps
     - -0.3 ps
   * - hold WNS at SS / FF on global routes
     - +17.6 / +10.0 ps
     - +10.5 / +10.0 ps
   * - cells after global route
     - 73,173
     - 73,366

The global route has no overflow and setup within the 30 ps that the
detailed-route stage asks for, so the trial may go on to a full detailed
route. That route, the ECO, the final stage and a whole sign-off run are
not yet made: they take about three hours and a half, more than this session
had left when the trial ended.

Routed result
-------------

The clean rebuild of ``route_5.rst`` ran the step inside the flow's clock
tree stage, routed, and went through the ECO and the final stage. The whole
sign-off run on that database (``signoff_4.rst``, run 4) measured the worst
register clock-pin slew at TT at 50.8 ps on
``multiply.product_iq[7][3]$_DFF_P_/CLK``, with none of 10,298 pins over
60 ps, in both modes (68.4 ps on ``capture.buffer_enable[2]`` before). The
routed figure is near the 51 ps that the scaling above estimated. The
clock's mean register arrival at SS is 440 ps (437 ps before), skew 139 ps
(119 before), and port skew 28.7 ps at SS.
