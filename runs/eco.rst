ECO stage on the routed database
================================

The ECO stage (``flow/eco.tcl``) closes the last setup and hold misses on the
detailed route without a second full route. It reads ``5_2_route.odb`` and
the SPEF of ``flow/eco_extract.tcl`` for both corners, repairs setup at SS and
hold at both corners with sizing, threshold swaps and buffers, legalises only
the new and resized cells, and routes the nets whose pins changed with an
incremental global route and a detailed route on the rest of the wiring. It
writes ``5_3_eco.odb`` before extraction, and the report
``reports/5_3_eco.txt`` gives the slack before the repairs, after them and
after the route.

Stage
-----

Setup is repaired first, by ``repair_timing -setup`` without pin swaps,
cloning or buffer removal, so that the logic between routed pins stays as it
is and the hold buffers of earlier stages stay in. Hold follows, with the HB
delay cells freed and a margin of 5 ps over the macros' 50 ps input hold in
their Liberty. Endpoints that are still inside the margin then get an
``HB1xp67`` in front of the pin, one a round, as long as setup at SS keeps
40 ps for it. ``repair_design`` runs only when the repairs raise the count of
slew violations.

Cells whose width did not change are set ``LOCKED`` around
``detailed_placement`` and ``PLACED`` again after it, so that only new and
resized cells move. The stage then checks that every old cell is still there
with its function (a delay cell and a buffer count as one), that an unresized
cell kept its place, that every new cell is a buffer, and that every old load
is still driven by its old driver through new buffers alone. Any other change
stops the stage before routing. Nets whose pins changed or moved lose their
wires. The repairs themselves already drop the wires of the nets they touch,
so in the trial the stage's own loop found none left. ``global_route
-start_incremental`` runs before the repairs and ``-end_incremental`` after
the wires are destroyed, followed by ``detailed_route`` with the layers and
ten threads of the full route, then ``global_connect``. If the router stops
with DRT-1231 on a pin of a net that the ECO did not touch, that net's wires
are destroyed too and the route starts again, at most four times.

The stage fails when hold at either corner is worse after the repairs than
before (checked before any wire is touched, and again on the extracted
route), when the router leaves violations, or when a net of two or more pins
is left without a wire. The database is then not written under its final
name.

Trial
-----

All runs read copies of ``build/mud/5_2_route.odb`` and ``5_2_route.spef``
from the build of 13:53 (the database of ``signoff.rst``), in
``build/eco-dev``, on four threads.

The hold repair of ``repair_timing`` found 82 endpoints and kept 21 ``HB4xp67``
buffers, although its table reports none: its count is reset each time it
takes a buffer back, which it did often (a debug run without the setup
repair tried 82 and kept 4). The repair backs a buffer out when its driver's
slew rises by a fifth, or when setup gets worse and falls below the margin.
With 5 ps of setup margin, hold after the repair was no better (-33.0 ps at
FF), so the likely cause is the split net, whose extracted parasitics give
way to a placement estimate. The
delay cells after it mended most of what was left::

   delay cell round 1: 32 endpoints
   delay cell round 2: 11 endpoints
   delay cell round 3: 0 endpoints
   slew violations: 913 before the repairs, 913 after
   cells resized 7, swapped to another threshold 3, buffers added 64

.. list-table:: slack in ps, ``build/eco-dev``; before from the SPEF of the route, after the repairs with new and changed nets estimated
   :header-rows: 1

   * - Figure
     - Before
     - After the repairs
   * - setup WNS / TNS, SS
     - -34.6 / -203.9
     - +0.1 / 0
   * - hold WNS / TNS, SS
     - -17.3 / -55.2
     - +5.0 / 0
   * - setup WNS, FF
     - +176.1
     - +181.4
   * - hold WNS / TNS, FF
     - -33.5 / -508.3
     - -13.3 / -85.5

The FF hold misses that are left are on endpoints whose setup at SS has less
than 40 ps, which the delay-cell round leaves alone, such as
``summary.rpt_data[32]`` (hold -8.4 ps at FF, setup +22.8 ps at SS before the
ECO). Before the ECO, 42 of the 50 hold misses at FF in the flow's timing
started at ``rpt_ready``, mostly on the report registers, which the tree
clocks late at FF (``signoff.rst``). A data delay cannot mend those without breaking setup.

Legalisation moved 65 cells, by 1.2 um at most, and left 144 nets without
wires for the router. ``repair_timing`` reports 11 resized cells for setup
and 62 for hold, but against the input only 10 cells differ.

Route
-----

The routed trial ran the stage as it stood before the delay-cell round was
added: the setup repair, the hold repair's 21 buffers and 10 resized or
swapped cells. The incremental global route took 7 s. The detailed route
then ran pin access (32 s) and track assignment over the guides of every
net (376,809 vertical and 278,803 horizontal wires, 34 s), and started its
first iteration over the whole die, as a full route does::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:21:05, memory = 20393.80 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:34:57, memory = 26614.43 (MB).

It was stopped there, because at that rate the first iteration alone would
have taken about three hours on four threads, and a rebuild's own detailed
route was due on the machine, which has room for one route of this size. So
the ECO's detailed route costs about as much as the first iteration of a full
route (51 minutes on ten threads in the build of ``signoff.rst``, peak
30.6 GB), however small the change. No routed result, extracted slack or
router verdict exists yet.

.. list-table:: run time of the parts, four threads, other runs on the machine
   :header-rows: 1

   * - Part
     - Time
   * - read, SDC, estimate, SPEF for both corners, netlist record
     - 197 s (alone: read 4 s, estimate 18 s, SPEF 90 s, record 6 s)
   * - repairs and delay cells
     - 131 s
   * - legalisation
     - 4 s
   * - change checks
     - 38 s
   * - incremental global route
     - 7 s
   * - detailed route
     - stopped after 35 minutes, at 20% of the first iteration
   * - extraction, SPEF written and read, reports
     - 184 s (run without a detailed route)

On the fourth detailed route
----------------------------

The stage ran on the routed database of ``route_4.rst`` (twelve-thread
route, SPEF of ``eco_extract.tcl``), with ten threads for its router. Before
any repair, func setup was +19.1 ps at SS and hold +6.7 ps at SS and +1.4 ps
at FF, so only the 5 ps hold margin asked for work. The hold repair put in
four HB buffers on scan links (``combine.antenna[6].symbol[0].slot[3]`` QN
to ``combine.antenna[5].symbol[0].slot[11]`` SI, +1.4 ps, is the worst), and
the eight nets they split went to the router, which then ran its first
iteration over the whole die again: 47 minutes on ten threads for that
pass, ending with 922 markers (730 M2 and 189 M1 spacing) although no other
wire had changed, and 20% of its second pass in the next 11 minutes. The run
was stopped there (the log is kept outside the repository), since the second
pass alone would have taken about as long again.

The stage now first swaps the register that launches each path inside the
margin to its slower threshold twin (L to R, SL to L) while it keeps 40 ps of
setup at SS. A swap keeps the cell's layout, so no wire changes and no route
is needed. Three attempts failed on the way: asking OpenSTA for a path's
points after a ``replace_cell`` crashed it (signal 11 in ``PathExpanded``),
so only the startpoints are taken, all before the first swap; the resizer's
next repair stopped with ``EST-0104 inconsistent parasitics state``, so the
estimate and the SPEF are loaded again after the swaps; and with the swaps
made after ``global_route -start_incremental`` the 20 nets of the four
swapped registers lost their wires and went to the router (with
``replace_cell`` and with the database's ``swapMaster`` alike), so the
swaps now come before the incremental global route starts, and the stage
counts the nets without wires right after them. On the same
database::

   hold swap round 1: 4 cells
   hold swap round 2: 0 cells
   hold swaps 4
   nets without wires after the swaps: 0
   [INFO RSZ-0033] No hold violations found.
   delay cell round 1: 0 endpoints
   slew violations: 0 before the repairs, 0 after
   cells resized 0, swapped to another threshold 4, buffers added 0
   nets to route: 0, of which 0 had their wires destroyed here
   eco: nothing changed, so no detailed route

Hold at FF rose from +1.4 to +5.3 ps and setup was unchanged; no buffer was
added, and the stage wrote its database without a detailed route. A change
that does need new cells still costs a route of the whole die, which stays
the weakness of this stage.

A clock repeater on the routed database
--------------------------------------

The whole sign-off run of ``signoff_2.rst`` left one open item: 68.4 ps of
clock slew at TT (limit 60 ps) on the four ``capture.buffer_enable``
registers, which the leaf ``clkbuf_2_2_0_capture.control_clk`` drives 83 um
above it beside six registers below it. A trial of the stage, started at
05:35 on the routed database of ``route_4.rst``, added two steps:

- the clock buffer of a port register more than 29 ps from its clock's mean
  went to its faster threshold twin; it found the leaf
  ``clkbuf_2_2__f_capture.antenna[4].sample_clk`` (L to SL), which clocks the
  six LTF input registers that the project's own port check had at 30.3 ps;
- a register clock pin over 65 ps of slew at SS (73.9 ps on the four pins on
  the extracted route) went, with the other misses of its net, to a
  ``BUFx12f`` repeater halfway between the leaf and their centre. On the
  estimate the four pins fell to 34.4 ps at SS, 24 ps later, and they keep
  over 170 ps of setup and 35 ps of hold.

Before the router the stage reported::

   hold swaps 4
   clock buffers swapped for late port registers: 1
   clock net clknet_2_2_0_capture.control_clk: 4 register clock pins over 65.0 ps at SS go to repeater clock_repeater12651
   cells resized 0, swapped to another threshold 5, buffers added 1
   nets to route: 2, of which 1 had their wires destroyed here

Two nets to route, and still the router visited the whole die. Figures
read from the log while it ran (the log itself was overwritten by the next
run of the stage):

.. list-table:: ten router threads, peak 29.8 GB
   :header-rows: 1

   * - Pass
     - Markers after it
     - Time
   * - 0
     - 935
     - 42 min 32 s
   * - 1
     - 919
     - about 40 min
   * - 2
     - stopped at 40% by ``DRT-1231`` on ``accumulate.square_q[7][8]`` SI
     - 7 min
   * - 0, after the restart
     - 1,854
     - about 43 min
   * - 1
     - 1,838
     - about 40 min
   * - 2
     - stopped at 70% by ``DRT-1231`` on ``combine.antenna[2].lane.low_q[2]`` SI
     - about 13 min

Each restart of the stage's ``DRT-1231`` loop starts the router again from
its first pass, and the second start began from twice the markers of the
first. The run was stopped at 09:03, after three hours and a half, as not
converging in the time left. Neither scan pin is on a net that the stage
changed. So on this router a routed ECO that adds even one cell costs more
than the full detailed route (2 h 5 min, 18 passes to no marker), and the
repeater step was taken out of the stage again. The clock slew is to be
mended in the tree itself (``flow/cts.tcl``) before a full route, and the
port swap, which keeps every wire, stayed in the stage.

The stage as committed, with the hold swaps and the port swap and without
the repeater, then ran again on the same routed database (09:15, six
threads, ``build/mud/reports/5_3_eco.txt``)::

   cells swapped to another threshold 5, of which 4 for hold
   clock buffers swapped for late port registers 1
   buffers added 0
   nets rerouted 0
   router violations 0

   slack (ps)            before  repaired    routed
   setup SS worst          19.1      19.1      19.1
   hold SS worst            6.7       6.7       6.7
   setup FF worst         187.0     187.0     187.0
   hold FF worst            1.4       5.3       5.3

It took 8 min 23 s, with no detailed route. Its first attempt stopped after
extraction on a name clash in the script (the arrivals of the port check
overwrote the list of the stage's run times); the loop variable was renamed.

Checks of the stage
-------------------

Three checks were seen to fail once on a bad input, made by a wrapper around
the stage's own commands in ``build/eco-dev/tests``. The hold guard on the
extracted route fired in the third run as well, since the unrouted nets had
no parasitics:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - a NAND2 turned into a NOR2 after the repairs
     - ``eco: _062042_ changed from NAND2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_R``, exit 1
   * - the two inputs of that NAND2 swapped
     - ``eco: _062042_/B is driven by 'place2829/Y', was '_062039_/Y'``, exit 1
   * - no detailed route, so the nets that the repairs split keep no wires
     - ``eco: refused, 144 open nets, and hold worse after routing``, exit 1, no database written

Not checked
-----------

No ECO with new cells has been routed to the end, so the router's violations
after such a change are still open. The DRT-1231 restart acted twice in the
repeater trial, each time on a scan pin of a net that the stage had not
changed; the router-violation check and the hold guard before routing were
never seen to act. The port swap's stop on a late port register whose clock
driver has no faster twin was never reached. Partial opens are not judged
by the stage: the disconnected flag that extraction sets marked 53,414 of
77,384 nets in the run without a route, though sign-off's LVS found no open
in the same wires, so only nets without any wire are counted and the rest is
left to sign-off. No sign-off run was made, so every figure here is the
flow's own, with both corners in one session. After these runs the delay
cells were moved from the origin of the endpoint's cell to the pin itself,
because a macro's origin lies up to 40 um from its input pins. The commands
were tried alone on the database, but that version has not been run through
the stage.
