Hand-off views and abutment trial
=================================

``make -j2 BUILD=build/mud HANDOFF=build/handoff-dev/run handoff`` wrote the
hand-off views from the final database of the whole sign-off run (RTL of
8de2cad, flow of 1f997fd, ``signoff.rst``) and ran the abutment trial on
them. The views, their read-back and the comparison of the timing models
with the flat block are described in the integration notes. This record
keeps what the trial found and what was changed for it.

Views
-----

The run took 14 minutes on four cores with ``make -j2``, most of it in the
two model sessions and the LEF check, which reads every routed wire of the
block. Each view was read back by the tool that takes it::

   readback: mud_ff with 714 pins and 1023 arc sets
   readback: mud_ss with 714 pins and 1023 arc sets
   readback: mud_top links the model and times 2 paths through it
   readback: mud.v with 75978 instances and 702 ports
   readback: mud_ss.spef and mud_func.sdc, setup slack at SS -34.6 ps
   readback: mud_shift.sdc
   read_gds: build/handoff-dev/run/mud.gds, top cell mud, 164 cells, 220.320 x 230.580 um

The setup slack of the hand-off netlist, SPEF and function SDC at SS is the
whole sign-off run's -34.6 ps. The LEF check passed with no failure on 704
pins and 1,222 obstructions. The mean arrival of ``clk`` at SS with the
constraints' BUFx2 at the pin is 604.3 ps, sign-off's 604 ps.

Trial
-----

The trial builds a top of its own: the die is the block's box with 4.32 um
all round, ``mud`` is placed from the hand-off LEF unchanged at (4.32, 4.32),
and a stand-in of the FFT fills the notch. The stand-in's pins are written
from ``flow/notch_pins.csv`` alone, each across the notch edge from the
block's pin, and its box is obstructed on every layer around them. The 259
LTF nets join the block to the stand-in, and each of the block's other 443
signal pins is joined to a port of the top on the die edge across from it.
OpenROAD routes the 702 nets on M1 to M7, and a script then checks every net
for opens and counts the router's violations.

The first trial stopped in pin access, on the first pin of the block and of
the stand-in::

   [ERROR DRT-0073] No access point for block/apb_addr[0] (mud).
   [ERROR DRT-0073] No access point for fft/ltf_tlast (fft_standin).

The LEF then left each pin open one track (0.048 um) around it. The router
takes an obstruction at its full width, and M4 and M5 ask 0.072 um from metal
wider than 0.025 um (``SPACINGTABLE ... WIDTH 0.025 0.072``), so the stub that
tests a pin's access always broke spacing to the obstruction beside it. The
LEF writer now opens two tracks (0.096 um) around each pin, along its track to
the edge and past its inner end. No second wire fits in that opening either.
The LEF check holds every pin's way in to the layer's wide-metal spacing, and
fails the one-track LEF on all 702 signal pins.

.. list-table::
   :header-rows: 1

   * - Opening around each pin
     - One track
     - Two tracks
   * - pins without an access point
     - run stopped at the first
     - 0
   * - nets routed
     -
     - 702 of 702
   * - open nets
     -
     - 0
   * - router violations
     -
     - 0
   * - wire
     -
     - 1,883 um, on M4 and M5

The trial checks that the block keeps its origin and orientation through
routing, and that the LEF's SHA-256 is the same after the trial as before.
Both held.

Timing models
-------------

The first run wrote a model for each mode and corner. The shift models came
out with 12 arcs against the function models' 1,019: with ``scan_en`` held
high, OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
every register behind a clock gate was unclocked, the scan flops included. A
shift model written from the committed shift constraint, without the change
in the working tree, had 17. The function model already holds the chains'
arcs, because the SDFH Liberty carries a setup and a hold check at SI that
are not conditioned on SE, so the hand-off now gives one model a corner,
written from the function constraint.

The models were timed against the flat netlist with its SPEF, both with the
same plain budgets, on 21 ports of the LTF, estimate, report and APB
interfaces (the integration notes give the table). Inputs agree within 7 ps
except ``ltf_tdata[127]``, whose model setup is 21.9 ps optimistic. The
model's setup is one number a pin, taken with an ideal edge at the pin, while
the flat block's driver sees the wire behind it, but that was not traced
further. Outputs are pessimistic for setup at SS by up to 52.5 ps
(``est_tdata[255]``) and optimistic for hold at FF by up to 107.7 ps
(``est_tvalid``). The hold side follows from the writer, which gives each
clock-to-output arc the latest path to its pin. The setup side was not traced.

Notch pin order
---------------

The floorplan stage now reads the notch pin order from
``flow/notch_pins.csv``, which ``flow/handoff/notch_pins.py`` wrote once from
the floorplan database of the whole sign-off run. The floorplan stage was run
twice on the synthesized netlist of that run, once with the script before the
change and once with the table, each in a build folder of its own
(``make BUILD=build/handoff-dev/fp build/handoff-dev/fp/2_1_floorplan.odb``).
The netlist and the synthesis input sums were copied in first, so synthesis
did not run again. The pins of both and of the final database were listed by
``flow/handoff/pin_positions.py``. The 702 signal pin shapes are the same in
all three, to the database unit. A rebuild of ``build/mud`` from a new
synthesis, started while this record was written, placed its pins from the
table too, and they are the same again. A table with one row removed stops the
stage::

   Error: floorplan.tcl, 162 flow/notch_pins.csv leaves out ltf_tdata[77]

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - LEF check
     - the flow's own LEF, which obstructs the whole L
     - 745 failures, every pin obstructed on its way to the edge
   * - LEF check
     - openings of one track
     - 702 failures, an obstruction within 0.072 um of each signal pin's way in
   * - route check
     - the routed trial with one net's wire removed
     - ``check_routes: 702 nets, 701 routed, 1 open``
   * - GDS read
     - the stand-in's size in place of the block's
     - ``the top cell is not mud of 110.16 x 115.29 um``
   * - floorplan
     - the pin table without ``ltf_tdata[77]``
     - the error above

Not checked
-----------

The supply straps were not connected in the trial, so their openings were
checked only by the LEF check. The stand-in has pins and obstructions only,
and no top with the real FFT has been built. The top was not put through
DRC. The shift constraint was being changed in the working tree during the run
(hold false paths to the flops' D and the clock gates' ENA pins), and the
hand-off ``mud_shift.sdc`` of this run holds that change.

Views of the rebuilt design
---------------------------

``make handoff`` was run again on the final database of the whole run in
``signoff_2.rst`` (flow of 56b7b3e), beside that run on four threads. Every
view was read back::

   readback: mud_ff with 714 pins and 1023 arc sets
   readback: mud_ss with 714 pins and 1023 arc sets
   readback: mud_top links the model and times 2 paths through it
   readback: mud.v with 73181 instances and 702 ports
   readback: mud_ss.spef and mud_func.sdc, setup slack at SS 19.1 ps
   readback: mud_shift.sdc
   read_gds: build/mud/handoff/mud.gds, top cell mud, 164 cells, 220.320 x 230.580 um
   check_lef: build/mud/handoff/mud.lef, 704 pins, 1222 obstructions, 0 failures
   abutment: 259 ltf nets to the fft stand-in, 443 ports on the die edge
   check_routes: 702 nets, 702 routed, 0 open, 0 violations

The setup slack of the hand-off netlist, SPEF and function SDC at SS is
sign-off's +19.1 ps, and the LEF was unchanged by the trial (its checksum
held). The models against flat timing (``reports/compare.txt``): setup at SS
within 3.2 ps on all 21 ports compared (``apb_sel`` +3.2, ``rpt_ready``
+2.4); hold at FF within 4.4 ps on the inputs, while on the outputs the
models give 8.8 to 41.5 ps more hold slack than the flat block
(``est_tvalid`` +41.5, ``ltf_tready`` +34.7), so the models are optimistic
for output hold at FF by up to 41.5 ps, which the integration notes' section
on the timing models has to state.

After the port swap
-------------------

``make handoff`` ran again (09:56 to 10:14, beside the whole sign-off run)
on the final database of the ECO stage of 81a12c5, whose only change is the
faster twin of one clock leaf. Every view was written and read back (setup at
SS on the hand-off SPEF and SDC +19.1 ps), the abutment trial routed 702 of
702 nets with no violation, and ``reports/compare.txt`` gave the same
figures as above to the tenth of a picosecond: setup at SS within 3.2 ps,
output hold at FF optimistic by up to 41.5 ps (``est_tvalid``).

Views of the clean rebuild
--------------------------

``make handoff`` ran on the patched final database of ``signoff_4.rst``
(route patch and final stage of 02505ef) in the clean clone, from 16:06
to 16:23, beside the release run. Every view was written and read
back::

   readback: mud_ff with 714 pins and 1023 arc sets
   readback: mud_ss with 714 pins and 1023 arc sets
   readback: mud_top links the model and times 2 paths through it
   readback: mud.v with 73374 instances and 702 ports
   readback: mud_ss.spef and mud_func.sdc, setup slack at SS 8.9 ps
   readback: mud_shift.sdc
   read_gds: build/mud/handoff/mud.gds, top cell mud, 162 cells, 220.320 x 230.580 um
   check_lef: build/mud/handoff/mud.lef, 704 pins, 1222 obstructions, 0 failures
   abutment: 259 ltf nets to the fft stand-in, 443 ports on the die edge
   check_routes: 702 nets, 702 routed, 0 open, 0 violations

The LEF's checksum held through the trial. The models against flat timing
(``reports/compare.txt``): setup at SS within 3.2 ps on all 21 ports
(``apb_sel`` +3.2, ``rpt_ready`` +2.3); hold at FF within 4.4 ps on the
inputs (``est_tready``); on the outputs the models give 8.8 to 69.6 ps more
hold slack than the flat block (``est_tvalid`` +69.6, ``rpt_valid`` +62.6,
the rest up to 24.5), so they are optimistic for output hold at FF by up to
69.6 ps, against 41.5 ps for the database before the long-leaf repeaters.
The models' mean register arrival of ``clk`` is 426.5 ps at SS and 270.4 ps
at FF from an ideal edge at the pin.

Models of release 1.0.1
-----------------------

The hand-off of release 1.0.1 changes no RTL, no constraint of the block and
no stage up to ``6_final.odb``. Its views were made in the release build
folder (the clean rebuild of ``signoff_4.rst``) by ``make final``, which
redid only the LEF (the final stage's LEF is now the hand-off LEF), and then
``make -j2 handoff`` at the working tree of f47f279, 20:10 to 20:27, beside
the detailed route of the uninterrupted rebuild on twelve threads. The trial's
timing and placement steps were then rerun as they were mended (below).

Characterization. ``flow/handoff/timing_model.tcl`` took 16 minutes a
corner, two sessions side by side, most of it in eight readings of the SPEF,
one at each step of the sweep. The reading is needed: in the first version,
which set the load on the outputs step by step without it, ``est_tvalid``'s
setup slack at 5 fF was 269.797 ps against a fresh session's 269.300, and a
load smaller than the one before left every slack unchanged (OpenSTA had
reduced the nets' parasitics for the first load). With the reading, the
sweep's 5 fF step gives 269.300 ps. The comparison of that first version
failed on 469 figures (worst: ``est_tdata[0]`` setup 6.1 ps optimistic).

Pin capacitance. With each input pin's capacitance the loads' and the
wire's together, the comparison failed on 60 figures: every input's hold
was optimistic by up to 4.3 ps (``scan_in[1]``) and its setup pessimistic by
about as much. The top's BUFx2_ASAP7_75t_R drives the model's pin as one
capacitor, while in the block it drives a resistive net whose effective
capacitance is smaller, and the figures already hold the wire's delay. The
pin's range now runs from the loads' capacitance alone (early) to the loads'
and the wire's (late), and the comparison passes. The price is input hold
pessimism on the long port nets (``scan_in[1]`` 8.9 fF of wire: 36.6 ps at
SS).

Comparison (``reports/compare.txt``)::

   compare: 5592 figures, 0 failures (limit: 1 ps of optimism)

The most pessimistic figure of each interface is in the integration notes'
table; the most optimistic figure anywhere is +0.2 ps (outputs at FF). Setup
at SS is pessimistic by at most 5.7 ps (``scan_in[1]``), against the aim of
25 ps.

The check seen to fail on release 1.0's models. ``compare.tcl`` and
``compare.py`` were run on the models of ``signoff_4.rst``'s hand-off
(``mud_ss.lib`` and ``mud_ff.lib``, one file for both analyses) against the
same flat figures:

.. list-table::
   :header-rows: 1

   * - Model
     - Figures optimistic by more than 1 ps
     - Worst
   * - release 1.0, derate 1 on the instance (as 1.0.1's models are timed)
     - 5,584 of 5,592
     - ``rst_n`` setup 440.0 ps at SS; output hold ``rpt_valid`` 141.8 ps
       at SS, ``est_tvalid`` 137.6 ps
   * - release 1.0, the top's 5% derates applied to its arcs
     - 4,081 of 5,592
     - ``rst_n`` setup 440.0 ps at SS; output hold ``apb_slverr`` 109.9 ps
       at SS, ``rpt_valid`` 105.3 ps
   * - release 1.0.1
     - 0 of 5,592
     - +0.2 ps

The 440 ps of ``rst_n`` come from the writer's setup figure, which counts
the clock's insertion, against a bound that ignores clock latency
(``set_max_delay 1000 -ignore_clock_latency``); 1.0.1 takes that bound in
place of the period. The second row was timed with a copy of
``compare.tcl`` without the derate of 1, made for this run only.

``ltf_tdata[127]``. Its input setup was 21.9 ps optimistic in the first
comparison (views of 8de2cad), whose database is no longer at hand. The
cause was the writer's single figure a pin, taken with an edge of no slew:
a slower edge at the pin delays the data inside, and on the release
database the LTF inputs' setup figures grow by 0.32 to 0.37 ps per ps of
input slew (``ltf_tdata[127]``: 12.8 ps from a 5 ps to a 40 ps edge, at
SS). 1.0.1's checks are tables over the data pin's slew.

Early and late arcs. A Liberty cell of two pins was read in OpenSTA by hand
(not committed): with two ``rising_edge`` groups of 100 and 50 ps between
the same pins in one library, min and max paths both took 100 ps; with the
100 ps group in a library read by ``read_liberty -max`` and the 50 ps group
in one read by ``read_liberty -min``, the min path took 50 ps and the max
path 100. The models are written as such a pair.

Top timing trial (``abutment/timing.txt``). The trial's top netlist is timed
with the models and with the block's netlist and SPEF under one top
constraint a corner, the LTF budgets at the stand-in's pins. Its first run
failed on six interfaces (input hold, the models up to 11.3 ps better than
flat at ``rpt_ready``): the flat view had lost the wire of every port net,
since OpenSTA took the block's SPEF, read with ``-path``, for the block's
internal nets only (``report_parasitic_annotation``: 702 partially
unannotated drivers; ``rpt_ready`` with 0 fF of wire for 9.9). The flat
view now also reads the port nets written as nets of the top
(``flow/handoff/port_nets.py``) and stops unless every driver is annotated
whole; left without them, it stops with that error. The top's own wires are
left out of both views. The trial then agrees:

.. list-table:: Worst slack of each interface at the top, in ps
   :header-rows: 1

   * - Interface
     - SS setup, flat / models
     - SS hold, flat / models
     - FF setup, flat / models
     - FF hold, flat / models
   * - LTF (at the stand-in's pins)
     - 115.2 / 114.6
     - 69.3 / 69.4
     - 335.6 / 335.2
     - 29.9 / 30.0
   * - sideband
     - 71.1 / 70.0
     - 58.3 / 37.6
     - 233.5 / 232.3
     - 30.6 / 22.9
   * - estimates
     - 67.1 / 61.7
     - 31.0 / 30.3
     - 231.5 / 226.6
     - 6.0 / 5.6
   * - report
     - 45.0 / 41.6
     - 70.1 / 69.4
     - 208.5 / 204.7
     - 28.4 / 28.1
   * - APB
     - 3388.8 / 3388.0
     - 48.3 / 41.6
     - 3571.9 / 3571.2
     - 18.2 / 15.7
   * - scan
     - 124.8 / 122.3
     - 66.8 / 49.6
     - 301.3 / 299.0
     - 36.8 / 30.2
   * - reset
     - 500.5 / 500.3
     - no figure
     - 693.0 / 692.9
     - no figure

The models are nowhere better than flat by more than 0.1 ps (LTF hold at
SS). Every check meets its budget at the top.

Placement check at the top (``abutment/placement.txt``). The trial's top got
standard cell rows over its whole die, so that ``check_placement`` can run
(without rows it stops: DPL-0012, no rows found). Its report, as written::

   placement kit: stand-in in the notch: check_placement passed
   placement kit: stand-in on the lower arm: check_placement passed
   placement kit: cell in the L: check_placement failed (DPL-0033)
   placement kit: cell in the notch, no stand-in: check_placement failed (DPL-0033)
   placement overlap: stand-in in the notch: check_placement passed
   placement overlap: stand-in on the lower arm: check_placement passed
   placement overlap: cell in the L: check_placement failed (DPL-0033)
   placement overlap: cell in the notch, no stand-in: check_placement passed

The two failures with the kit's technology LEF say ``probe
(BUFx2_ASAP7_75t_R) overlaps block (mud)``. "kit" is the kit's technology
LEF and the hand-off LEF; "overlap" a copy of the technology LEF with its
commented ``LAYER OVERLAP`` restored and a copy of the hand-off LEF with the
L's two rectangles on that layer, both made in the trial's folder by
``flow/handoff/overlap_views.py``. The hand-off LEF with the OVERLAP shapes,
read with the kit's own technology LEF, gives ``ODB-0176 undefined layer
(OVERLAP) referenced`` and the shapes are dropped. The integration notes
give what this asks of the integrator.

One LEF. ``make final`` writes ``build/mud/mud.lef`` with
``flow/handoff/write_lef.py``, the writer that opens each pin's way in, and
the floorplan check reads it; ``make handoff`` copies it and runs the LEF
check on it (704 pins, 1,222 obstructions, 0 failures; the final stage's
former LEF had 745). The floorplan check now accepts an opening only within
two pitches of a pin's track, and failed on the LEF with its first M3
obstruction removed: ``lef leaves 1 parts of the L open on M3 away from its
pins``.

Read back::

   readback: mud_ff_early with 712 pins and 1023 arc sets
   readback: mud_ff_late with 712 pins and 1023 arc sets
   readback: mud_ss_early with 712 pins and 1023 arc sets
   readback: mud_ss_late with 712 pins and 1023 arc sets
   readback: mud_top links the model and times 2 paths through it
   readback: mud.v with 73374 instances and 702 ports
   readback: mud_ss.spef and mud_func.sdc, setup slack at SS 8.9 ps
   readback: mud_shift.sdc
   read_gds: build/mud/handoff/mud.gds, top cell mud, 162 cells, 220.320 x 230.580 um
   check_lef: build/mud/handoff/mud.lef, 704 pins, 1222 obstructions, 0 failures
   check_routes: 702 nets, 702 routed, 0 open, 0 violations

Clean checkout. ``make -j2 handoff HANDOFF=build/mud/handoff-clean`` ran in
a clean clone of f0dda41 with an empty HOME, its build folder the release
build folder, from 20:45 to 21:01 (15 min 42 s, beside the detailed route of
the uninterrupted rebuild). Every target passed (``compare: 5592 figures, 0
failures``, ``trial_compare: 0 failures``, the read-back above), and the four
models, ``compare.txt`` and ``timing.txt`` are the same files, byte for byte,
as those of the run above.

Not covered: the top's own wires in the timing trial (above); a top driver
other than BUFx2_ASAP7_75t_R at the clock pins; the shift mode's arcs are
the function characterization's (the integration notes say why).
