Manitoba-MUD integration notes
==============================

``mud`` is hardened flat on ASAP7 as an L of 220.32 x 230.58 um, from which
the FFT's notch of 110.16 x 115.29 um is taken at the northeast corner. It is
placed beside the slice's FFT, whose outline fills the notch, and takes the
FFT's LTF stream on the two notch edges. The floorplan behind these figures is
described in the floorplan manual (Outline, Pins and Power grid) and the
behaviour at the ports in the interface manual.

Views
-----

``make handoff`` writes the views from a final database and its SPEF. The
database is read from ``HANDOFF_SOURCE``, a folder that holds
``6_final.odb``, ``6_final.spef``, ``6_final.v``, ``6_final.gds`` and
``mud.lef``: by default ``build/mud``, the release's own build folder. The
database of release 1.1 was the functional ECO's in ``build/errors_clear``,
built by ``make eco`` at tag v1.1. The views go to ``handoff/`` in that
folder (``HANDOFF=`` names another one). The target takes the database as it
stands, so ``make final`` comes first. Each view is read back once by the tool that takes it, and a view
that cannot be read fails the target.

Release 1.1 changes the register file's logic and nothing at the block's
edge. Its LEF is release 1.0.1's byte for byte, and its pins, budgets,
clocks, modes and supplies are the same, so the integrator replaces the
views (GDS, netlist, SPEF, SDC and the four timing models) and changes
nothing else at the top. The timing models are characterized again on the
1.1 database and compared with its flat timing (see Timing models).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read back by
   * - ``mud.gds``
     - layout, the final GDS with the cells as instances
     - KLayout (top cell ``mud`` and its size)
   * - ``mud.lef``
     - abstract: box, pins as placed, obstructions over the L with each pin's
       way in open; the final stage's LEF (``build/mud/mud.lef``, written by
       ``flow/handoff/write_lef.py`` and checked by the floorplan check),
       copied
     - OpenROAD, with the models, and the project's LEF check
   * - ``mud.v``
     - final netlist, without fillers and taps
     - OpenROAD (linked against the kit's cells and the SRAM)
   * - ``mud_ss_early.lib``, ``mud_ss_late.lib``, ``mud_ff_early.lib``,
       ``mud_ff_late.lib``
     - timing models at SS and FF, for both modes: the early file for min
       analysis, the late one for max (see Timing models)
     - OpenROAD, with the LEF; OpenSTA against the flat block
   * - ``mud_ss.spef``, ``mud_ff.spef``
     - extracted parasitics of the final layout
     -
   * - ``mud_func.sdc``, ``mud_shift.sdc``
     - the block's constraints, as sign-off reads them
     -

ASAP7 has one set of extraction rules, so the two SPEF files are the same
extraction, named for the corner that reads them. The SDC files are the
project's constraints read on the extracted layout and written out by
OpenSTA. Each port budget in them names its reference register pin (the
register nearest the mean clock arrival), so they serve flat timing of the
block's netlist with its SPEF, not the models. The same budgets as the FFT
and the host see them, at the block's pins, are in ``reports/top_ss.sdc`` and
``reports/top_ff.sdc``, which time the models (see Timing models).

Placement
---------

The block is placed unrotated (R0). Mirrored or rotated placements would
move the notch away from the FFT and reverse the pin order on its edges. In
the block's own coordinates the box runs from (0, 0) to (220.32, 230.58) and
the notch from (110.16, 115.29) to (220.32, 230.58). The FFT is placed with its
lower left corner on the notch corner, so that its west edge lies on
x = 110.16 um and its south edge on y = 115.29 um.

The LEF's ``SIZE`` is the bounding box, because a LEF macro is a
rectangle. LEF gives a rectilinear block its real extent on an ``OVERLAP``
layer, but the kit's technology LEF holds that layer commented out, so the
hand-off LEF draws nothing on it: read with the kit's technology LEF, such
shapes are dropped with a warning (ODB-0176, undefined layer OVERLAP). The
abutment trial runs OpenROAD's placement check (``check_placement``) on its
top, with standard cell rows over the whole die, in four placements (run
record: Hand-off views and abutment trial, placement check at the top):

.. list-table:: The top's placement check
   :header-rows: 1

   * - Placement
     - Kit's technology LEF
     - With its OVERLAP layer and the L drawn on it
   * - the FFT stand-in in the notch
     - passes
     - passes
   * - the stand-in moved onto the block's lower arm
     - passes
     - passes
   * - a standard cell inside the L
     - fails: the cell overlaps ``mud``
     - fails: the cell overlaps ``mud``
   * - a standard cell in the notch, the stand-in taken out
     - fails: the cell overlaps ``mud``
     - passes

So the check does not test blocks against each other at all: it passes the
FFT in the notch, and it would pass the FFT laid over the L. The integrator
places the FFT from the coordinates above and checks it by the top's own
means (the top's DRC and LVS on the GDS, where the two layouts meet only at
the notch edges). The check does test standard cells against the block, by
the bounding box: a cell anywhere in the notch is reported as overlapping
``mud``. With the FFT filling the notch this costs nothing; a top that
wants standard cells in part of the notch needs the ``OVERLAP`` layer in its
technology LEF, and then the two rectangles of the L on that layer in the
block's LEF: (0, 0) to (220.32, 115.29) and (0, 115.29) to (110.16, 230.58).
With both, the trial's second run shows the cell in the notch passing and
the cell in the L still caught. What the kit lacks is that layer: its
technology LEF has the three lines of ``LAYER OVERLAP`` commented out, and
the trial's second run uses a copy with them restored, made in the trial's
folder. The obstructions are the block's real extent:

* the two rectangles of the L are obstructed on M1 to M9 and V1 to V9, and the
  notch is free on every layer;
* each signal pin is opened on its own layer, two tracks around it and
  along its track out to its edge, because the router holds a wire 0.072 um
  from an obstruction that is wider than 0.025 um;
* each M8 and M9 supply strap is opened along its length and out to the edges
  that it ends near, and V9 is open over the M9 straps;
* the Pad layer is not obstructed.

No track beside a pin fits a wire inside its opening, so the top can reach a
pin only along the pin's own track. Standard cells of the top must stay out
of the L. The block's own rows end 1.08 um inside every edge of the L, and
that margin holds only pins and the ends of the supply straps.

Notch pins
----------

The pin order on the notch edges is the committed file
``flow/notch_pins.csv``, one row a pin (edge, order from the inner corner,
pin, layer, offset). The offset is the distance along the edge from the notch
corner to the pin's centre, in um. The floorplan stage places the notch pins
from this file, and the FFT's pins are to be placed from it as well, as the
stand-in's are in the abutment trial. Each pin is
0.024 um wide and 0.192 um long on its layer's track, and stands 0.048 um back
from the notch edge. The FFT's pin is placed on the same track, so the top's
wire crosses the gap straight.

Every beat on ``ltf_tdata`` carries one FFT bin of all eight antennas, in bin
order, and ``ltf_tlast`` marks bin 255. Antenna a takes bits 32a+15:32a for I
and bits 32a+31:32a+16 for Q, both signed.

.. list-table:: Notch pins from the inner corner outwards
   :header-rows: 1

   * - Edge
     - Order
     - Pins
     - Antenna
     - Offset (um)
   * - west (M4)
     - 1 to 3
     - ``ltf_tlast``, ``ltf_tready``, ``ltf_tvalid``
     - handshake
     - 2.418 to 4.146
   * - west
     - 4 to 19
     - ``ltf_tdata[127:112]``
     - 3, Q[15:0]
     - 4.962 to 17.730
   * - west
     - 20 to 35
     - ``ltf_tdata[111:96]``
     - 3, I[15:0]
     - 18.546 to 31.314
   * - west
     - 36 to 51
     - ``ltf_tdata[95:80]``
     - 2, Q
     - 32.178 to 44.898
   * - west
     - 52 to 67
     - ``ltf_tdata[79:64]``
     - 2, I
     - 45.762 to 58.482
   * - west
     - 68 to 83
     - ``ltf_tdata[63:48]``
     - 1, Q
     - 59.346 to 72.066
   * - west
     - 84 to 99
     - ``ltf_tdata[47:32]``
     - 1, I
     - 72.930 to 85.698
   * - west
     - 100 to 115
     - ``ltf_tdata[31:16]``
     - 0, Q
     - 86.514 to 99.282
   * - west
     - 116 to 131
     - ``ltf_tdata[15:0]``
     - 0, I
     - 100.146 to 112.866
   * - south (M5)
     - 1 to 16
     - ``ltf_tdata[128:143]``
     - 4, I[0:15]
     - 2.412 to 14.844
   * - south
     - 17 to 32
     - ``ltf_tdata[144:159]``
     - 4, Q
     - 15.708 to 28.140
   * - south
     - 33 to 48
     - ``ltf_tdata[160:175]``
     - 5, I
     - 28.956 to 41.388
   * - south
     - 49 to 64
     - ``ltf_tdata[176:191]``
     - 5, Q
     - 42.204 to 54.684
   * - south
     - 65 to 80
     - ``ltf_tdata[192:207]``
     - 6, I
     - 55.500 to 67.932
   * - south
     - 81 to 96
     - ``ltf_tdata[208:223]``
     - 6, Q
     - 68.748 to 81.228
   * - south
     - 97 to 112
     - ``ltf_tdata[224:239]``
     - 7, I
     - 82.044 to 94.476
   * - south
     - 113 to 128
     - ``ltf_tdata[240:255]``
     - 7, Q
     - 95.292 to 107.724

On the west edge the bits run downwards from the corner (most significant
first), and on the south edge upwards.

Pins and budgets
----------------

Every pin is 0.024 x 0.192 um, on M4 on vertical edges and on M5 on horizontal
ones. The west and south pins touch the die edge.

.. list-table:: Pins by edge, with the input and output delays of function mode
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Clock
     - Input (ps)
     - Output (ps)
   * - LTF
     - notch west and south
     - ``ltf_*``
     - ``clk``
     - 350
     - 350
   * - estimates
     - west, y 4.0 to 142.7
     - ``est_*``
     - ``clk``
     - 500
     - 500
   * - report
     - south, x 4.0 to 106.2
     - ``rpt_*``
     - ``clk``
     - 550
     - 550
   * - trigger
     - south
     - ``trig_*``
     - ``clk``
     - 450
     -
   * - APB
     - south
     - ``apb_*``
     - ``pclk``
     - 4,000
     - 4,000
   * - scan
     - south
     - ``scan_in``, ``scan_out[6:0]``
     - ``clk``
     - 500
     - 500
   * - scan
     - south
     - ``scan_out[7]``
     - ``pclk``
     -
     - 4,000
   * - clocks and resets
     - south, beside the bend
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     -
     -
     -

The south edge holds, from west to east, the report, trigger, APB, scan,
clock and reset pins. Each delay counts from the mean arrival of the pin's
clock at the block's registers, and every minimum delay is 0. Inputs are
assumed driven by BUFx2_ASAP7_75t_R and outputs loaded with 5 fF. In shift
every port has 2,500 ps against its own clock. The resets are asynchronous at
the pins and bounded to 1,000 ps. ``scan_en`` is a plain input that must be
held low in function.

Power
-----

The supply pins are the block's top straps, 1.6 um wide at a pitch of
21.6 um. M8 runs east to west and M9 north to south.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - First strap (um)
     - Extent
   * - VDD
     - M8
     - y 5.58 to 7.18
     - x 1.08 to 219.24 below the notch, to 109.16 beside it
   * - VSS
     - M8
     - y 2.98 to 4.58
     - as VDD
   * - VDD
     - M9
     - x 5.58 to 7.18
     - y 1.071 to 229.509 in the west arm, to 114.29 below the notch
   * - VSS
     - M9
     - x 2.98 to 4.58
     - as VDD

The top connects from above through V9 anywhere along the M9 straps, or
continues straps of the same width and centre line across the edges, where
the LEF leaves each strap's end open (M8 at the west and east edges, M9 at the
south and north edges). The straps stop 1.0 um short of the notch edges.

The specification's static IR-drop limit of 3% a rail is this block's own
share, from its straps to its cells. Drops add in a hierarchy, so the top's
drop from its bumps down to these straps is budgeted by the integrator on top
of it. Sign-off measured at most 1.16% (8.09 mV) with the supply fed at the
M9 straps (run record: Whole sign-off runs of the clean rebuild, release
run). The same run gave 49.85 mW at TT on the workload, of which 37.69 mW is
the macros'.

Clocks
------

``clk`` (1.000 ns) clocks the core and ``pclk`` (8.000 ns) the APB bridge. The
two are asynchronous, each crossing is synchronized inside the block, and no
clock leaves it. Each clock has its own tree from its pin, built with
BUFx12f_ASAP7_75t_L, and the branches behind the clock gates are moved towards
the mean arrival at the registers, which is where the port budgets count
from.

.. list-table:: Clock insertion in ps (run record: Hand-off views and abutment trial, models of release 1.0.1)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Latest
     - Mean, BUFx2 at the pin
   * - ``clk``
     - SS
     - 319.0
     - 523.8
     - 440.5
   * - ``clk``
     - FF
     - 202.1
     - 342.1
     - 276.9
   * - ``pclk``
     - SS
     - 113.2
     - 137.7
     - 133.3
   * - ``pclk``
     - FF
     - 69.1
     - 83.6
     - 80.4

The earliest and latest are the models' ``min_clock_tree_path`` and
``max_clock_tree_path`` for a rising edge: the earliest and the latest
arrival over every register and SRAM with the 5% derates, from the clock's
arrival at the pin's load, BUFx2_ASAP7_75t_R driving the pin. The mean is
taken over the registers, midway between early and late arrival, from the
ideal edge at the driver's input, as the budgets and sign-off count it. The
top's own clock driver adds its delay into the pin's capacitance (1.69 to
2.42 fF on ``clk`` and 1.69 to 2.35 fF on ``pclk`` at SS).

Release 1.2 moves the mean ``clk`` insertion to 438.5 ps at SS and 270.9 ps
at FF, and the mean ``pclk`` insertion to 132.2 ps at SS and 79.4 ps at FF
(sign-off and port-register check of its build, run record "Release 1.2 with
the mended register crossing"); the table above is release 1.0.1's.

The port budgets count from the mean arrival, so the top's tree is balanced
against it: a register of the FFT or of the host that exchanges data with
``mud`` should see the same clock edge at the time the block's mean register
does. The port registers are not all at the mean. In release 1.2 they lie
within 29.3 ps of it at SS (the trigger sideband's input registers up to
29.3 ps late) and 16.2 ps at FF, within sign-off's limit of 50 ps and the
specification's own check of 30 ps. The ECO stage swaps the leaf buffer of a
port register more than 29 ps late to its faster twin, which it did for ten
leaves of release 1.2. Every arc of the models carries the insertion of the registers
behind its pin, so the models, not the mean, are the reference for timing the
top.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB bridge. Each is
asynchronous at its pin and passes a two-stage synchronizer in its own domain.
Either may be asserted alone, and both are asserted at power-up. The edge numbering below is that of the
specification's Resets section.

.. list-table::
   :header-rows: 1

   * - Ports
     - Core reset alone (``rst_n``)
     - APB reset alone (``presetn``)
   * - ``ltf_tready``
     - low from the cycle after edge 2, high again in the cycle after edge 33
       of the release
     - unchanged
   * - ``est_tvalid``, ``rpt_valid``
     - low from the cycle after edge 2, and a beat held there is withdrawn
     - unchanged
   * - ``ltf_*``, ``trig_*`` inputs
     - no beat is taken while ``ltf_tready`` is low; a ``trig_start``
       sampled at edge 34 of the release starts a response
     - unchanged
   * - ``apb_ready``, ``apb_slverr``
     - an access that meets the core reset ends as the interface manual's
       Requests that meet section gives; one whose setup phase is sampled at
       the fourth ``pclk`` edge after ``clk`` edge 33 of the release, or
       later, is served
     - an access in flight ends; both low from the cycle after edge 1; an
       access whose setup phase is sampled at edge 2 of the release is served
       once the ended access's handshake is over
   * - registers and counters
     - return to their reset values
     - unchanged, except that a write in flight takes effect whole or not at
       all

The core reset holds the core for at least 32 cycles of ``clk``, more than
three ``pclk`` periods, so a short ``rst_n`` pulse is stretched inside.

Scan
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
stitched by placement. Chains 0 to 6 hold ``clk`` flops only. Chain 7 holds
``clk`` flops, then the DLLx1 lockup latch ``scan_lockup``, then every
``pclk`` flop, and ends beside the APB bridge. Chains 0 to 3 hold 1,288
flops and the others 1,287 each (release 1.2). The flops are SDFH cells,
which have only QN, so the data is inverted at every flop of a chain.

In shift ``scan_en`` is high, both clocks run at 10 ns from one tester clock,
and the macros' ``ce_in`` is held low. ``scan_in`` and ``scan_out`` have
2,500 ps against their clocks. The timing models carry the chains' arcs
(setup and hold of ``scan_in`` to ``clk``, ``clk`` and ``pclk`` to
``scan_out``), which the top times at the tester's period.

Timing models
-------------

The models are two Liberty files a corner, at SS (0.63 V, 100 C) and FF
(0.77 V, 0 C); there is no TT view:

* ``mud_ss_late.lib`` and ``mud_ff_late.lib`` carry the latest clock-to-output
  path of each output, for max (setup) analysis;
* ``mud_ss_early.lib`` and ``mud_ff_early.lib`` carry the earliest, for min
  (hold) analysis;
* both files of a corner carry the same setup and hold checks at the inputs
  (the latest path to each input's registers for setup, the earliest for
  hold) and the same clock tree paths.

Why two files. Liberty gives a timing group no early or late side: a second
``rising_edge`` group between the same two pins is a second arc, and OpenSTA,
which reads the models at the top, keeps only one of the two (tried on a
two-pin cell: the min path took the late arc's 100 ps in place of the early
arc's 50). The ``min_delay_flag`` attribute that some writers put on early
arcs is not read by OpenSTA. OpenSTA's ``read_liberty -min`` and ``-max``
read one library for min analysis and another for max, and the same cell then
has its early arcs on hold paths and its late arcs on setup paths (the same
two-pin cell: 50 ps on the min path, 100 on the max). The top's tools must
honour that pairing: the early file for min analysis and the late file for
max, at each corner, as a min and a max library of one cell. A tool that reads
one file for both gives either late arcs on hold paths (optimistic, the
fault of release 1.0's models) or early arcs on setup paths.

How they are written. ``flow/handoff/timing_model.tcl`` times the final
netlist with its SPEF flat, one corner a session, under the function
constraint's own conditions: its clocks, case analysis, exceptions, the 5%
derates on cells and wires and the SRAMs' 10%, with clock reconvergence
pessimism removal on, and BUFx2_ASAP7_75t_R at the clock pins. It sets aside
the port budgets, the data inputs' driving cells and the clock uncertainty.
Each data input then arrives at 0 from an ideal edge of its clock, with a
slew of 5 to 160 ps, and each output is required at 0 with a load of 1 to
80 fF, so that a port's slack is its figure:

* setup at an input: the clock's period plus the earliest clock arrival at
  the clock pin, less the setup slack; for ``rst_n`` and ``presetn``, whose
  paths the constraint bounds by ``set_max_delay 1000
  -ignore_clock_latency``, that bound less the slack;
* hold at an input: less the latest clock arrival at the pin, less the hold
  slack (``rst_n`` and ``presetn`` have no hold figure, as in the constraint);
* clock to output, late: the period less the setup slack, less the latest
  clock arrival at the pin; early: the hold slack less the earliest arrival.

The clock arrival at the pin is the arrival at the one load of the clock
port's net, which is the driving cell's delay and hundredths of a ps of wire.
The parasitics are read again at each step of the sweep, because OpenSTA
reduces a net's parasitics for the load that it has when first timed and
keeps them: a changed load moved a port's slack by 0.5 ps from a fresh
session's, and a load smaller than the one before was not seen at all.
``flow/handoff/write_liberty.py`` turns the figures into the two files: the
checks are tables over the data pin's transition, the arcs tables over the
output load, with the slew at the port as the output transition.

What they carry and what the top adds:

* the block's on-chip variation: the top sets a derate of 1 on the model's
  instance (``set_timing_derate -early 1.0 -cell_delay`` and ``-late 1.0``
  on it), or its own derate is applied a second time;
* no clock uncertainty: the top's jitter and margins stay with the top, and
  the block's own 30 ps (``clk``) and 240 ps (``pclk``) of setup uncertainty
  are the top's to apply as it sees fit;
* no reconvergence credit: every figure counts from the edge at the block's
  clock pin, and a port path shares no clock path inside the block with the
  top's registers;
* the reset bounds: ``rst_n`` and ``presetn`` keep the constraint's
  ``set_max_delay 1000 -ignore_clock_latency`` and hold false path, which the
  top repeats on its paths to them;
* input pin capacitance as a range: from the pin capacitance of the net's
  loads alone (the top's min analysis) to the loads and the wire together
  (max analysis). The block's port net is resistive, and the top's driver
  sees one capacitance, so its delay is taken short on early paths and long
  on late ones. On the ports with long nets this makes input hold pessimistic
  by up to 36.6 ps at SS and 12.1 ps at FF (``scan_in[1]``, ``rpt_ready``,
  ``ltf_tdata[92]``), and input setup by up to 5.7 ps. Output pins have no
  capacitance of their own: the arcs' load axis is the load outside the block;
* the clock pin's slew: every figure is taken with BUFx2_ASAP7_75t_R at the
  clock pin, the constraint's driver, and does not change with the top's
  clock slew;
* ``scan_en`` has no arc: both modes hold it constant, and the tester
  switches it between shift and capture.

Both modes' arcs are in the files. In shift, the chains' ports take the same
arcs as in function (setup and hold of ``scan_in`` against ``clk``, ``clk``
and ``pclk`` to ``scan_out``): the SDFH Liberty's check at SI is not
conditioned on SE, and the clock reaches the chains through the same cells
in both modes. The figures are taken with ``scan_en`` low, because with it
held high OpenSTA passes no rising edge through a clock gate whose SE is
high and leaves every gated register unclocked. The other ports have no
budget in shift and are held at 0 by the tester.

The check. ``make handoff`` times the models against the flat block
(``flow/handoff/compare.tcl``, ``flow/handoff/compare.py``). Both are timed
with the same top constraint (``flow/handoff/write_top_sdc.py``), which keeps
the block constraint's clocks, derates and exceptions and gives the budgets as
the FFT and the host see them, at the block's pins from an ideal edge (an
input budget B as B + M, an output budget B as B - M, M being the mean clock
arrival at the registers). The flat block is timed with its SPEF and
reconvergence pessimism removal, the models as above. Every signal port,
rising and falling data, setup and hold, is compared at SS and FF in three
cases, one session each:

.. list-table:: Cases of the comparison
   :header-rows: 1

   * - Case
     - Data inputs
     - Outputs
     - Top constraint at SS
   * - constraint
     - driven by BUFx2_ASAP7_75t_R
     - 5 fF
     - ``reports/top_ss.sdc``
   * - low
     - ideal transition of 5 ps, no driving cell
     - 1 fF
     - ``reports/top_ss_low.sdc``
   * - high
     - ideal transition of 160 ps, no driving cell
     - 80 fF
     - ``reports/top_ss_high.sdc``

The low and high cases time the first and the last point of every table that
the models hand over. The constraint's case adds a real driver, and with it
the input pin capacitance range. The clock pins keep BUFx2_ASAP7_75t_R in
every case. Each case has 2,796 figures a corner, 16,776 in all. The target
fails on any figure where the model is optimistic by more than 1 ps, on any
figure that the flat block has and the model lacks, and on a report that is
missing or cannot be read. ``reports/compare.txt`` gives the worst pessimism
and optimism of each case and corner, and of each interface in the
constraint's case.

The release database passes with no figure optimistic by more than 0.2 ps.
The figures below are from ``make handoff HANDOFF=build/handoff-ext`` on the
final database in ``build/mud``, whose models are the same files as those of
release 1.0.1:

.. list-table:: Worst model figure of each case, model slack less flat slack in ps (run: make handoff HANDOFF=build/handoff-ext on the release database)
   :header-rows: 1

   * - Case
     - Corner
     - Most pessimistic
     - Most optimistic
   * - constraint
     - SS
     - -36.6 (``scan_in[1]``, hold)
     - +0.1 (output setup)
   * - constraint
     - FF
     - -12.1 (``rpt_ready``, hold)
     - +0.2 (output setup)
   * - low
     - SS
     - -0.7 (input setup, output hold)
     - +0.1 (output setup, input hold)
   * - low
     - FF
     - -0.4 (input setup, output hold)
     - +0.2 (output setup, input hold)
   * - high
     - SS
     - -0.7 (input setup, output hold)
     - +0.1 (output setup, input hold)
   * - high
     - FF
     - -0.4 (input setup, output hold)
     - +0.2 (output setup, input hold)

At both ends of the tables every figure agrees within 0.7 ps at SS and
0.4 ps at FF, and the differences are the same at either end, so the models
hold over the whole range of slew and load that they hand over. The
pessimism of the constraint's case comes from the input pin capacitance
range, which only a driver brings out. The check was seen to fail on a copy
of the models with one arc made 5 ps faster at the end of its table: the
late rise arc of ``rpt_valid`` at 80 fF at SS failed the high case (5.1 ps
optimistic), and the setup check of ``ltf_tdata[5]`` for rising data at 5 ps
at FF failed the low case (4.6 ps). The constraint's case passed both.

The models of release 1.1 were written by ``make handoff`` from the ECO's
database in ``build/errors_clear`` (run record "ECO errors_clear on the
release database"). They differ from 1.0.1's in a few hundred table values,
and the comparison gives the same worst figures in every case and corner as
the table above: 16,776 figures, none optimistic by more than 0.2 ps. The
abutment trial, the placement check and the top timing trial pass on the 1.1
views, and the LEF is 1.0.1's byte for byte.

.. list-table:: Most pessimistic model figure of each interface in the constraint's case, model slack less flat slack in ps (run: make handoff HANDOFF=build/handoff-ext on the release database, the same figures as the run record Hand-off views and abutment trial, models of release 1.0.1)
   :header-rows: 1

   * - Interface
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - LTF
     - -2.8 (``ltf_tdata[5]``)
     - -32.7 (``ltf_tdata[92]``)
     - -2.5
     - -12.0
   * - sideband
     - -1.6 (``trig_profile[1]``)
     - -20.8 (``trig_profile[2]``)
     - -1.5
     - -8.0
   * - estimates
     - -5.5 (``est_tready``)
     - -19.4 (``est_tready``)
     - -4.8
     - -5.5
   * - report
     - -4.5 (``rpt_ready``)
     - -35.0 (``rpt_ready``)
     - -4.6
     - -12.1
   * - APB
     - -0.8 (``apb_sel``)
     - -12.1 (``apb_sel``)
     - -0.7
     - -4.6
   * - scan
     - -5.7 (``scan_in[1]``)
     - -36.6 (``scan_in[1]``)
     - -5.7
     - -11.6
   * - reset
     - -0.2 (``rst_n``)
     - no figure
     - -0.1
     - no figure

The outputs agree within 0.2 ps on both checks at both corners; the
pessimism of the table is on the inputs, from the capacitance range above.
The aim of 25 ps for setup at SS is met on every interface.

The models leave out:

* the block's internal paths, among them the crossings between ``clk`` and
  ``pclk``, which the block bounds and synchronizes inside;
* the dependence of the checks on the clock pin's slew (above);
* a net's resistance at the input pins (the capacitance range above);
* values between the table's points, which the top interpolates: loads of
  1, 2, 3, 5, 10, 20, 40 and 80 fF, data slews of 5, 10, 15, 20, 30, 40, 80
  and 160 ps. The check times the ends of every table, and points within
  them only in the constraint's case.

Top timing trial
----------------

The abutment trial also times its top: the block beside the FFT stand-in,
with the top constraint of each corner (``reports/top_ss.sdc``,
``reports/top_ff.sdc``; the LTF budgets set at the stand-in's pins), once
with the models and once with the block's netlist and SPEF, whose port nets
are read as nets of the top, because OpenSTA does not annotate a net that
crosses the block's edge from the block's own SPEF. The worst setup and hold
of every interface agree: the models are nowhere better than flat by more
than 0.1 ps, and pessimistic by as much as the table of Timing models gives
for the inputs (run record: Hand-off views and abutment trial, models of
release 1.0.1). The trial's own wires are not in this timing.

Sign-off
--------

The views are those of release 1.0.1, whose final database is release
1.0's. It passed the whole sign-off run with the release bars, SIGNOFF PASS
with nothing pending (run record: Whole sign-off runs of the clean rebuild).
Setup and hold are met in both modes at SS, TT and FF, clock slew is 50.8 ps
at TT against 60 ps, port skew and every electrical limit are met, and every
port meets a buffer. The specification's own port-register check of 30 ps
passes. The models are checked against flat timing of the same database on
every signal port (Timing models).

Not covered by it: the abutment trial routed the hand-off LEF beside a
stand-in of the FFT and timed that top, but no top with the real FFT has
been built, and the supply connection was not routed in the trial. The SRAM
views are typical only.
