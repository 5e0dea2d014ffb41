Floorplan and clocking
======================

``mud`` is hardened flat as an L. The die is a bounding box of 220.32 x 230.58
um, and the FFT's notch of 110.16 x 115.29 um is taken out of its northeast
corner. The west arm holds bank N of the LTF buffers at its top, the southeast
arm holds bank E at its bottom, and the rest of the logic fills the lower west
arm. The sizes below are those the flow builds, from the plan in the
specification (``doc/specification.rst``, Floorplan, Clocking and power, Scan
and Timing budgets).

Outline
-------

The outline is sized from the first synthesis of the full design at 52%
utilization over the L.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - standard cells at synthesis
     - 8,540 um2 (68,679 cells)
     - synthesis report
   * - macros
     - 11,236 um2
     - eight fakeram_256x128 of 16.72 x 84.0 um
   * - L area at 52%
     - 38,031 um2
     - (8,540 + 11,236) / 0.52
   * - bounding box
     - 220.32 x 230.58 um = 50,799 um2
     - L area x 4/3, width set by bank N
   * - L area as built
     - 38,100 um2
     - three quarters of the box
   * - utilization over the L
     - 51.9%
     -

The width is fixed by the west arm, which must hold bank N: two margins of
1.08 um, four macros and two channels of about 20 um give 110.16 um, so the box
is 220.32 um wide. The height follows from the area. Both half sizes lie on the
placement grid (110.16 um is 2,040 sites of 0.054 um, 115.29 um is 427 rows of
0.27 um), so the notch corner falls on a site and a row boundary.

The core is the L inset by 1.08 um from every edge of the die and of the
notch, so the rows stop short of the notch and of the pins. The notch carries
a hard placement blockage and a routing obstruction on every routing layer
(M1 to M9 and Pad), and the power grid stops at the core edge, so no row, cell,
wire, power shape or pin enters it. The die area that sign-off reports is the
bounding box.

Macro banks and channels
------------------------

Each bank is two pairs of macros. In a pair the west macro is mirrored (MY), so
that its pins face east, and the east macro is unrotated (R0), with its pins
facing west, into a shared channel. The two pairs stand back to back.

.. list-table::
   :header-rows: 1

   * - Antenna
     - Bank
     - Orientation
     - Origin (um)
     - Channel
   * - 0
     - N
     - MY
     - (1.080, 144.720)
     - A
   * - 1
     - N
     - R0
     - (38.232, 144.720)
     - A
   * - 2
     - N
     - MY
     - (54.972, 144.720)
     - B
   * - 3
     - N
     - R0
     - (92.124, 144.720)
     - B
   * - 4
     - E
     - MY
     - (111.240, 2.160)
     - C
   * - 5
     - E
     - R0
     - (148.392, 2.160)
     - C
   * - 6
     - E
     - MY
     - (165.132, 2.160)
     - D
   * - 7
     - E
     - R0
     - (202.284, 2.160)
     - D

The macros are found by their master and placed by the antenna index in their
instance name. The arm's core width of 108.0 um less four macro widths leaves
41.12 um, so each channel is 20.41 um wide after the positions are snapped to
the site grid. The rows keep 2 um from every macro, which leaves 16.4 um of
rows in a channel, above the 14 um below which a row gets no tap cell. Bank N
stands 1.86 um below the die's north edge and bank E 2.16 um above its south
edge, because the y origins are multiples of 2.16 um, where the row grid and
the M4 track grid meet, so that every macro pin lies on a track.

Each channel opens away from its bank's edge: the channels of bank N open
south into the lower west arm, and those of bank E open north towards the
notch's south edge. A soft placement blockage 5.4 um deep covers each channel
mouth, so that global placement leaves the exits of the staging path free for
routing while legalization and repair may still use them.

Global placement is given a target density below the feasible one, so that the
cells spread evenly over the L. The channels then hold about a third of their
area in cells, as planned, before clock tree and hold repair.

.. list-table:: Channel fill after placement
   :header-rows: 1

   * - Channel
     - Antennas
     - Cell area over channel area
   * - A
     - 0, 1
     - 32.3%
   * - B
     - 2, 3
     - 33.5%
   * - C
     - 4, 5
     - 34.3%
   * - D
     - 6, 7
     - 31.5%

After placement the cells, taps and macros fill 55.1% of the L.

Pins
----

Pins are placed by script, evenly along their stretch of edge, on M4 on
vertical edges and on M5 on horizontal ones, each centred on the nearest track
of its layer. Each pin is 0.024 um wide and 0.192 um long, inside the L. The
pins on the die's edges touch it. The notch pins stand 0.048 um back from the
notch, because a pin that abuts the notch's routing obstruction breaks the
0.04 um end-to-end spacing and the router cannot reach it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Count
     - Stretch (um)
     - Pitch (um)
   * - west
     - est_tvalid, est_tready, est_tdata[0:255], est_tlast, est_tuser[0:9], from north to south
     - 269
     - y 4.0 to 142.7, below bank N
     - 0.52
   * - south
     - rpt_valid, rpt_ready, rpt_data[0:63], rpt_last, trig_start, trig_profile[0:2], trig_abort, apb_addr[0:11], apb_sel, apb_enable, apb_write, apb_wdata[0:31], apb_rdata[0:31], apb_ready, apb_slverr, scan_en, scan_in[0:7], scan_out[0:7], clk, rst_n, pclk, presetn, from west to east
     - 174
     - x 4.0 to 106.2, lower west arm
     - 0.59
   * - notch west
     - ltf_tlast, ltf_tready, ltf_tvalid at the inner corner, then ltf_tdata[127:0] northwards (antennas 3 to 0)
     - 131
     - y 117.3 to 228.6
     - 0.85
   * - notch south
     - ltf_tdata[128:255] eastwards from the inner corner (antennas 4 to 7)
     - 128
     - x 112.2 to 218.3
     - 0.83

The clock and reset pins end the south edge beside the bend. The order of the
notch pins is an input of the floorplan stage (``flow/notch_pins.csv``, one
row a pin with its edge, order, layer and offset from the inner corner), so
that the FFT's pins can be placed to match. The integration notes give it
with the antenna of each bit.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on the rows
     - 0.018
     - 0.54
   * - M5
     - straps
     - 0.12
     - 5.4
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - straps
     - 0.544
     - 21.6
   * - M8
     - straps and block pins
     - 1.6
     - 21.6
   * - M9
     - straps and block pins
     - 1.6
     - 21.6

The macros' M4 supply pins are joined to the M5 straps by a macro grid with a
2 um halo. M6 and M8 both run east to west, and pdngen joins two strap layers
only through the layer between them, so the grid carries thin M7 straps at the
top pitch to bring M6 up to M8. They take 5% of the M7 tracks. The vias from
M6 to M7 are spread to a cut pitch of 0.078 um and those from M8 to M9 to
0.114 um, because the default arrays break the V6 and V8 spacing rules. The
supply pins VDD and VSS are the M8 and M9 straps. The power stage ends with a
connectivity check of both nets, which covers the macros and the tap cells.

Clocks and constraints
----------------------

``clk`` clocks everything but the APB bridge, which is on ``pclk``. The two are
asynchronous in function. In shift both run from one tester clock and are
timed together, and the lockup latch on chain 7 carries the shift from one
tree to the other. The constraints are in ``constraints/mud_func.sdc`` and
``constraints/mud_shift.sdc``, in ps and fF.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk period
     - pclk period
     - scan_en
   * - func
     - 1000 ps
     - 8000 ps
     - 0
   * - shift
     - 10000 ps
     - 10000 ps
     - 1

Setup uncertainty is 30 ps on ``clk`` and 240 ps on ``pclk``, hold uncertainty
10 ps on both. Every cell and net is derated by 5% early and late, and the
fakeram_256x128 cells by 10%, because their Liberty has a typical view only.
Every input is driven by BUFx2_ASAP7_75t_R and every output loaded with 5 fF.
Port delays count from the mean clock arrival at the registers (the
``at_mean_arrival`` of the sign-off tools), so the same file serves before and
after the clock tree.

.. list-table:: Port budgets in func
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ltf_*
     - clk
     - 350
     - 350
   * - trig_*
     - clk
     - 450
     -
   * - est_*
     - clk
     - 500
     - 500
   * - rpt_*
     - clk
     - 550
     - 550
   * - apb_*
     - pclk
     - 4000
     - 4000
   * - scan_in, scan_out[6:0]
     - clk
     - 500
     - 500
   * - scan_out[7]
     - pclk
     -
     - 4000

Every minimum delay is 0. In shift the scan ports and the functional ports
get a tester budget of 2500 ps against their own clock. The exceptions are:

* between ``clk`` and ``pclk`` in func, a maximum delay of 1000 ps without clock
  latency and no hold check, because every crossing is a level into a two-stage
  synchronizer or data held while that level crosses;
* from ``rst_n`` and ``presetn`` in both modes, the same bound, because each
  reset pin reaches only its own synchronizer;
* ``scan_en`` held at 0 in func and at 1 in shift. The flow frees it after the
  clock tree, so that it is buffered.

Scan
----

Synthesis maps every flop to a DFFHQN cell. The scan stage swaps each for the
SDFH cell of the same drive and threshold voltage, keeps its name and ties SE to
``scan_en``. After global placement the stitch stage keeps the flops of each
clock gate together: the gates follow one another in the serpentine order of
their centres (strips of 10.8 um from north to south, alternately west to east
and east to west), and each gate's flops in their own serpentine. The order
is cut into eight chains within one flop of each other. Chains 0 to 6 hold
``clk`` flops only. Chain 7 takes the last ``clk`` flops, a DLLx1 lockup latch
on the clock of the flop before it, and then every ``pclk`` flop. A chain
never ends on the first stage of a synchronizer. SDFH has only QN, so the
chains invert. scan_out is driven through the output buffer that synthesis
left on the tied port. A link spans 5.0 um on average after placement (run
record "Release 1.2, first attempt").

Once the clock tree stands, the tree stage links each chain again with the
same flops (``flow/scan_order.tcl``): gate by gate in falling order of mean
arrival, each gate's leaves in bands of 10 ps, each band by placement. A
chain starts and ends on the gates whose outer leaves lie nearest the mean
``clk`` arrival, and the one step from its earliest gate up to its latest
goes through a DLLx1 lockup latch ``scan_lockup_N`` on the launching clock.
Their supply pins are tied first, and the latches are then marked
dont_touch, so that the repairs leave them DLLx1.

Clock tree
----------

The clock-tree stage builds the register tree of each clock with
BUFx12f_ASAP7_75t_L, its sink clusters of at most 24 sinks within 40 um
driven by BUFx6f_ASAP7_75t_L, and estimates its wires on M5. A register
clock pin more than 70 um from its leaf buffer goes to the nearest leaf of
the same gate within 70 um, or else to a second leaf buffer fed from the
leaf buffer's input. The eight macros' clock pins are taken off their
bank gates before the tree is built and put back after it, each pair of macros
behind a BUFx12f beside its clock pins, and each bank gate behind another.

The builder balances the gated branches by delay chains, which overshoot on
the shallow ones. The capture, register and control gates then clocked their
registers 60 to 135 ps after the mean. The stage therefore moves every clock
gate, deepest first, to the tap of its own source tree (the buffers below its
parent gate or below the root) that puts the mean of its registers at the mean
of all registers, which is where the port budgets count from. A micron of
extra clock wire counts as 0.2 ps in the choice, because long stubs load the
delay chains that other gates hang on. The free flops of the root (23
reset and handshake flops in two groups about 50 um apart) are put on leaf
buffers of their own, one BUFx6f for each set within 25 um of a first
flop, and the passes move those buffers like gates, so that no single tap
drives long wires to all of them. Six passes are run, and a gate or leaf
within 8 ps of the mean stays where it is. A move is made only where the
chosen tap cuts the error by at least those 8 ps, and from the third pass
on only errors over 16 ps are moved, so that taps whose loads shift by a
few ps do not swing gates back and forth. A gate or free-flop leaf still
more than 12 ps early gets a BUFx4f in front of its clock pin, beside it,
once per round, for at most ten rounds. Each bank gate is then moved to the
tap that clocks its macros 50 ps before the mean, which covers their 50 ps
hold with the launching flop's own delay. Chain buffers left without a load
are removed. A chain stage that then drives only the next stage becomes a
BUFx6f, which gives about the delay of the BUFx12f into the next stage's
input for half its energy; the chains of the root toggle every cycle.

Once the tree is otherwise final, each gate whose port registers lie more
than 8 ps off the mean on average goes to its best tap once more, and back
if that made it worse, in two rounds. Gates of gates stay, since their move
shifts the mean itself. Those moves judge the slow corner. Two steps then
judge both corners by the sign-off's own measure (midway between early and
late), on the worst port register: a gate whose port registers lie more
than 20 ps off the mean at either corner and early at one of them gets a
BUFx4f in front of its clock pin, and a leaf whose port registers lie more
than 18 ps late at SS becomes a BUFx12f; each keeps its change only where
the worst port register comes nearer the mean.

``scan_en`` is held by case analysis in both modes, so the repair would leave
its 10,556 pins on one net. The flow frees it after the tree, so that
``repair_design`` buffers it. Hold repair may use the HB delay cells, which
are barred everywhere else as weak drivers. It runs twice at the tree stage
and at global route: to 5 ps on every endpoint, then to 15 ps (10 at global
route) with the scan links inside one clock gate held by dont_touch, since
such a link shares its clock path down to the gate. During every hold
repair the lockup latches are freed from dont_touch and the other latch
cells are barred instead, so that the repair may delay a latch's D pin.
A first run of the third attempt's tree stage without this step stopped in
its second hold repair with RSZ-3009 (no loads specified) and ran to its end
with it; the net named in the error is no latch's, so the cause of that stop
is not known (run record "Release 1.2, third attempt").

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. Global routing
offers half of M2, 55% of M3 and three quarters of M4 to M7, because M2 and
M3 carry the cells' pins and their access, and earlier detailed routes
stopped mostly on them. From the clock tree on, detailed placement keeps one
free site to the right of every cell it moves. The global-route stage draws
the congestion map (``build/mud/5_1_congestion.png``), repairs slew, setup and
hold on the global routes, and writes the congestion of each channel mouth to
``reports/5_1_mouths.txt``. Detailed routing starts only with no overflow and
setup within 30 ps at SS; it runs on twelve threads. The ECO stage extracts the
routed wires into a SPEF in one session, and in another reads the routed
database afresh (extraction drops the router's patches from the database in
memory). It first swaps cells that keep their layout, so that no wire moves:
the register that launches a path inside the hold margin goes to its slower
threshold twin while it keeps 40 ps of setup at SS, and the clock buffer of a
port register more than 29 ps after its clock's mean goes to its faster twin.
A stage before it times the routed database at TT alone, where sign-off
judges clock-pin slew, and lists each leaf whose register clock pins pass 57
ps (sign-off allows 60 ps on its own extraction). The ECO stage gives such a
leaf the first stronger buffer that brings its pins under 57 ps, and where
none does, as for a register on a trunk net, it puts a BUFx4f beside each
register over the limit. Setup and hold repairs by
sizing, threshold swaps and buffers follow, new and resized cells alone are legalised, and the nets they
changed are routed again by an incremental global route and a detailed
route. The stage fails on any other change to the netlist, on router
violations, on a net left without a wire, on hold worse than before at
either corner after the repairs, or, once routed, on negative hold or hold
more than 1 ps worse than before, since the new wires move the coupling of
untouched neighbours by a few tenths of a ps. The final stage fills every row
with plain fillers, writes the database, DEF, netlist and SPEF, and the GDS is
streamed from the DEF with the cells as instances.

Flow
----

Synthesis runs in OpenROAD-flow-scripts with ``flow/config.mk``. The later
stages are the project's own scripts, each reading the database of the stage
before and writing its own under ``build/mud/``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Result
   * - synthesis
     - flow/config.mk
     - 1_synth.v
   * - floorplan, macros, taps, pins
     - flow/floorplan.tcl
     - 2_1_floorplan.odb
   * - power grid
     - flow/pdn.tcl
     - 2_2_pdn.odb
   * - scan swap
     - flow/scan_swap.tcl
     - 2_3_scan.odb
   * - global placement and legalization
     - flow/place.tcl
     - 3_1_place.odb
   * - scan stitch
     - flow/scan_stitch.tcl
     - 3_2_stitch.odb
   * - timing at SS and the flow checks
     - flow/report_place.tcl
     - reports/3_place_*.rpt
   * - placement picture
     - flow/image.tcl
     - 3_place.png
   * - clock tree, setup and hold repair
     - flow/cts.tcl
     - 4_1_cts.odb
   * - global route and repair
     - flow/global_route.tcl
     - 5_1_grt.odb
   * - detailed route
     - flow/detail_route.tcl
     - 5_2_route.odb
   * - routed parasitics for the ECO
     - flow/eco_extract.tcl
     - 5_2_route.spef
   * - clock-pin slew at TT, and the leaves to strengthen
     - flow/typical_slew.tcl
     - reports/5_2_typical_slew.txt
   * - threshold ECO, and delay cells routed with every other wire held
     - flow/eco.tcl, flow/eco_route/
     - 5_3_eco.odb
   * - the ECO's database passed on (release 1.0's metal patch left with its
       route)
     - Makefile
     - 5_4_patch.odb
   * - fill, netlist, parasitics
     - flow/final.tcl
     - 6_final.odb
   * - GDS, hand-off LEF (the one LEF of the block, checked by
       scripts/check_floorplan.py)
     - Makefile, flow/handoff/write_lef.py
     - 6_final.gds, mud.lef

``make synth``, ``make floorplan``, ``make place``, ``make cts``, ``make route``
and ``make final`` run up to the stage named, and ``make signoff`` runs the
sign-off and the project's own checks on the final database.
A stage is redone only when the content of one of its inputs changes, since
each stage depends on a file of input hashes that is rewritten only when a hash
differs. ``make ci-flow`` runs through placement and fails on an unconstrained
endpoint, on a constraint that names nothing, on an illegal macro or on a
supply pin off its net, and then runs ``scripts/check_floorplan.py``,
``scripts/slvt_share`` and ``scripts/utilization``. Every tool runs on 6
threads, and a run from a clean build takes about 22 minutes, most of it in
synthesis and timing-driven global placement.

The floorplan check holds the placed database to this manual: utilization over
the L at most 57% (52% plus 5 points for the scan flops, taps and placement
buffers), nothing in the notch and the notch fully blocked, rows clear of the
macro keep-outs, a soft blockage at each channel mouth, macro banks, orientations
and channel widths, the edge of every pin, eight balanced chains of the right
clocks whose links average at most 8 um, and signals up to M7.
