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

``make handoff`` writes the views from the final database and its SPEF into
``build/mud/handoff/`` (``HANDOFF=`` names another folder). It takes the
final database as it stands, so ``make final`` comes first. Each view is read
back once by the tool that takes it, and a view that cannot be read fails the
target.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Read back by
   * - ``mud.gds``
     - layout, the final GDS with the cells as instances
     - KLayout (top cell ``mud`` and its size)
   * - ``mud.lef``
     - abstract: box, pins as placed, obstructions over the L
     - OpenROAD, with the models, and the project's LEF check
   * - ``mud.v``
     - final netlist, without fillers and taps
     - OpenROAD (linked against the kit's cells and the SRAM)
   * - ``mud_ss.lib``, ``mud_ff.lib``
     - timing models at SS and FF, for both modes
     - OpenROAD, with the LEF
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
block's netlist with its SPEF, not the models.

Placement
---------

The block is placed unrotated (R0). Mirrored or rotated placements would
move the notch away from the FFT and reverse the pin order on its edges. In
the block's own coordinates the box runs from (0, 0) to (220.32, 230.58) and
the notch from (110.16, 115.29) to (220.32, 230.58). The FFT is placed with its
lower left corner on the notch corner, so that its west edge lies on
x = 110.16 um and its south edge on y = 115.29 um.

The LEF's ``SIZE`` is the bounding box, because LEF has no L-shaped macro, and
the kit's technology LEF has no overlap layer. A bounding-box overlap test at
the top, such as a placement check, will therefore name the FFT as
overlapping ``mud``. The obstructions are the block's real extent:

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

.. list-table:: Clock insertion in ps (run records: Hand-off views and abutment trial, views of the clean rebuild; Whole sign-off runs of the clean rebuild)
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest
     - Latest
     - Mean, ideal edge at the pin
     - Mean, BUFx2 at the pin
   * - ``clk``
     - SS
     - 330.3
     - 492.6
     - 426.5
     - 440.5
   * - ``clk``
     - FF
     - 210.7
     - 323.6
     - 270.4
     - 276.9
   * - ``pclk``
     - SS
     - 113.7
     - 124.9
     - 119.6
     - 133.3
   * - ``pclk``
     - FF
     - 70.7
     - 77.3
     - 73.9
     - 80.4

The earliest and latest are the models' ``min_clock_tree_path`` and
``max_clock_tree_path`` for a rising edge at the clock pin, over every
register and SRAM, without on-chip variation. The means are taken over the
registers, midway between early and late arrival with the 5% derates. The
models count from an ideal edge at the pin, and the top's own clock driver
adds its delay into the pin's load (2.42 fF on ``clk`` and 2.35 fF on ``pclk``
at SS). The block's constraints assume BUFx2_ASAP7_75t_R there, which is the
last column and the figure of the release run.

The port budgets count from the mean arrival, so the top's tree is balanced
against it: a register of the FFT or of the host that exchanges data with
``mud`` should see the same clock edge at the time the block's mean register
does. The port registers are not all at the mean. In the release run they
lay within 28.7 ps of it at SS (the LTF input registers up to 28.7 ps late,
the estimate outputs up to 20.2 ps early), within sign-off's limit of 50 ps
and the specification's own check of 30 ps. The ECO stage swaps the leaf
buffer of a port register more than 29 ps late to its faster twin; in an
earlier build it did so for the leaf of six LTF input registers, which lay
30.3 ps late, and in the release build no leaf needed it. Every arc of the models carries the insertion of the registers
behind its pin, so the models, not the mean, are the reference for timing the
top.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB bridge. Each is
asynchronous at its pin and passes a two-stage synchronizer in its own domain.
Either may be asserted alone. The edge numbering below is that of the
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
     - an access during the core reset completes with ``apb_slverr``, returns
       zero and has no effect; one whose setup phase is sampled at the fourth
       ``pclk`` edge after ``clk`` edge 33 of the release, or later, is served
     - an access in flight ends; both low from the cycle after edge 1; an
       access whose setup phase is sampled at edge 2 of the release is served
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
``pclk`` flop, and ends beside the APB bridge. Chain 0 holds 1,288 flops and
the others 1,287 each (release run). The flops are SDFH cells,
which have only QN, so the data is inverted at every flop of a chain.

In shift ``scan_en`` is high, both clocks run at 10 ns from one tester clock,
and the macros' ``ce_in`` is held low. ``scan_in`` and ``scan_out`` have
2,500 ps against their clocks. The timing models carry the chains' arcs
(setup and hold of ``scan_in`` to ``clk``, ``clk`` and ``pclk`` to
``scan_out``), which the top times at the tester's period.

Timing models
-------------

The models were written by OpenSTA's ``write_timing_model`` from the final
database with its extracted parasitics, in one session for each corner,
because a session with both corners loaded gives the fast view the slow
corner's clock to output. They cover SS (0.63 V, 100 C) and FF (0.77 V,
0 C). There is no TT view.

One model a corner serves both modes. It is written with ``scan_en`` held
low, and the SDFH Liberty carries a setup and a hold check at SI that are not
conditioned on SE, so the chains' ports have their arcs in it, through the
same cells and wires that shift uses. A model written with ``scan_en`` held
high is of no use. OpenSTA passes no rising edge through an ICG whose SE is
held at 1, so every gated register is left unclocked, and such a view had 12
arcs against the function view's 1,019. ``scan_en`` itself has no arc in the
model, because both modes hold it constant. It is switched by the tester
between shift and capture, and is timed by neither mode.

The constraints for the models leave out ``set_driving_cell``, because
``write_timing_model`` counts the clock port's driving cell into every arc.
The top's own drivers are timed against the models' pin capacitances instead.
The models leave out:

* on-chip variation, the 5% derates and the SRAM's 10%, which the writer sets
  aside;
* clock uncertainty and clock reconvergence pessimism removal;
* the dependence of setup and hold on the input slew (one value for each pin,
  the worst register behind it);
* the bounds on the crossings between ``clk`` and ``pclk`` and on the resets,
  which lie inside the block;
* the earliest clock-to-output paths, so that output hold is optimistic.

.. list-table:: Models against the flat block, slack in ps (run record: Hand-off views and abutment trial, views of the clean rebuild)
   :header-rows: 1

   * - Port
     - SS setup, flat
     - model
     - difference
     - FF hold, flat
     - model
     - difference
   * - ``ltf_tdata[0]``
     - 1185.6
     - 1187.3
     - 1.7
     - -196.4
     - -195.8
     - 0.6
   * - ``ltf_tdata[127]``
     - 1130.7
     - 1130.1
     - -0.6
     - -160.2
     - -159.0
     - 1.2
   * - ``ltf_tdata[128]``
     - 1125.5
     - 1124.6
     - -0.9
     - -155.8
     - -154.4
     - 1.4
   * - ``ltf_tdata[255]``
     - 1158.6
     - 1157.7
     - -0.9
     - -174.9
     - -173.5
     - 1.4
   * - ``ltf_tvalid``
     - 960.6
     - 961.0
     - 0.4
     - -207.7
     - -206.5
     - 1.2
   * - ``ltf_tlast``
     - 1219.7
     - 1218.8
     - -0.9
     - -198.2
     - -196.9
     - 1.3
   * - ``est_tready``
     - 1062.3
     - 1062.0
     - -0.3
     - -217.3
     - -212.9
     - 4.4
   * - ``rpt_ready``
     - 1102.5
     - 1104.8
     - 2.3
     - -207.7
     - -205.8
     - 1.9
   * - ``apb_addr[0]``
     - 7970.7
     - 7970.1
     - -0.6
     - -26.6
     - -25.0
     - 1.6
   * - ``apb_wdata[31]``
     - 7975.4
     - 7974.6
     - -0.8
     - -28.1
     - -26.4
     - 1.7
   * - ``apb_sel``
     - 7777.8
     - 7781.0
     - 3.2
     - -41.0
     - -40.8
     - 0.2
   * - ``ltf_tready``
     - 360.6
     - 359.5
     - -1.1
     - 365.6
     - 390.1
     - 24.5
   * - ``est_tdata[0]``
     - 441.1
     - 440.5
     - -0.6
     - 319.1
     - 337.0
     - 17.9
   * - ``est_tdata[255]``
     - 418.3
     - 418.3
     - 0.0
     - 329.4
     - 348.2
     - 18.8
   * - ``est_tvalid``
     - 304.1
     - 303.1
     - -1.0
     - 344.2
     - 413.8
     - 69.6
   * - ``est_tuser[9]``
     - 432.1
     - 431.3
     - -0.8
     - 323.4
     - 342.6
     - 19.2
   * - ``rpt_data[22]``
     - 372.0
     - 370.6
     - -1.4
     - 350.7
     - 370.2
     - 19.5
   * - ``rpt_valid``
     - 261.1
     - 259.9
     - -1.2
     - 371.4
     - 434.0
     - 62.6
   * - ``rpt_last``
     - 358.6
     - 358.0
     - -0.6
     - 356.4
     - 379.8
     - 23.4
   * - ``apb_rdata[0]``
     - 7755.7
     - 7754.8
     - -0.9
     - 128.2
     - 137.0
     - 8.8
   * - ``apb_ready``
     - 7666.5
     - 7666.4
     - -0.1
     - 152.6
     - 174.6
     - 22.0

Both views were timed in OpenSTA with the same plain budgets (delays of 0
from the clock edge at the pin, BUFx2_ASAP7_75t_R at the inputs, 5 fF at the
outputs, no derate or uncertainty), so the difference is the model's own.
The hold slacks of the inputs are negative because a delay of 0 at the pin
races the clock's insertion. For setup at SS, every port agrees within
3.2 ps (``apb_sel``). For hold at FF, the inputs agree within 4.4 ps
(``est_tready``), and the outputs are up to 69.6 ps optimistic
(``est_tvalid``), because the writer gives each clock-to-output arc the
latest path to its pin. Hold at the top's registers that take ``mud``'s outputs is therefore
timed flat, with the netlist, the SPEF and the block's SDC.

Sign-off
--------

The views are those of release 1.0. Its final database passed the whole
sign-off run with the release bars, SIGNOFF PASS with nothing pending (run
record: Whole sign-off runs of the clean rebuild). Setup and hold are met in
both modes at SS, TT and FF, clock slew is 50.8 ps at TT against 60 ps, port
skew and every electrical limit are met, and every port meets a buffer. The
specification's own port-register check of 30 ps passes.

Not covered by it: the abutment trial routed the hand-off LEF beside a
stand-in of the FFT, but no top has yet been built, and the supply
connection was not routed in the trial. The models' output hold at FF is
optimistic (see Timing models), and the SRAM views are typical only.
