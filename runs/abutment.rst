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
