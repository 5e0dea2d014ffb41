ECO errors_clear on the release database
========================================

Release 1.1 lets a write to ``ERRORS`` clear only the fields whose byte of
the write data is not zero, and moves ``ID`` to 0x4D554402 (release notes,
Release 1.1). The change is made by ``make eco`` on release 1.0's final
database, as a patch set in ``eco/errors_clear`` that is applied to copies
in ``build/errors_clear``. The runs below used the release database of the
clean rebuild (``build/mud``, equal byte for byte to the one of
``signoff_5.rst``) on commit fb448a6 and the edits after it, on eight
threads for the placement and route steps.

Patch and bench
---------------

The RTL patch gives each field of ``ERRORS`` its own clear, the OR of its
byte of ``wdata`` with the existing clear, and changes the identity
constant. The bench patch changes the expected ``ID``, makes the bench's
register model clear by field, and adds error field checks to the
``registers`` run (verification plan, Runs; review table, Error field
clears). The sign-off bench allows twelve runs, which the release already
uses, so the checks run as the second part of ``registers`` and not as a
thirteenth run (the first sign-off try failed with ``13 runs (at most
12)``).

The patched bench passes all twelve runs on the patched RTL (sign-off
``bench``, 16 of 16 items, in ``--only lock,design,bench``). Built with
1.0's ``rtl/regfile.sv``, its ``registers`` run fails with 26 ``BENCH FAIL``
lines, among them::

   BENCH FAIL at 1455.237 ns, clk edge 1455: read of 0x000 gave 0x4d554401, expected 0x4d554402
   BENCH FAIL at 33871.237 ns, clk edge 33871: ERRORS after a write of zero: 0x00000000, slverr 0, expected 0x01030101
   BENCH FAIL at 34143.237 ns, clk edge 34143: ERRORS after a write of 0x00000080: 0x00000000, slverr 0, expected 0x017b0200

and 1.0's bench still passes ``registers`` on 1.0's RTL. Ten hand-made
mutants of the new logic (byte lane reversed and rotated, the byte's OR
replaced by an AND, by bit 0 or by bit 7, field indices swapped, the old
clear kept on field 0 or 3, two wrong ``ID`` values) each fail the error
field checks. A copy in which the trigger-error field loads zero, and not
the event of the cycle, on a clear passes them (verification plan, Not
checked).

Cone comparison
---------------

``flow/functional_eco/cones.py`` compares release 1.0's synthesized netlist
with the patched RTL's, synthesized by the release's own settings. A
structural comparison was tried first and is useless here: ABC maps the
whole design afresh, so 4,819 register inputs had a different structure,
although all but 34 of them compute the same function. The script now
cuts both netlists at the registers, clock gates, macros and ports, writes
each as a BLIF from the Liberty functions, and proves equal nodes with
ABC's ``dump_equiv``. That left 136 register inputs apart, and ``cec`` on
each pair of cones alone proved 102 of them equal::

   endpoints compared: 22801
   sat calls: 28931, proved 27346, disproved 1585, undecided 0
   endpoints proved equal by cec alone: 102
   endpoints changed: 34

The 34 are the 32 bits of the four error counters and ``rdata[1:0]``, as
the change predicts. A net of a new cone is taken from the routed netlist
when it is a register's output or a port or is proved equal to a net that
the routed netlist still drives (116 nets); the rest are new cells. The
sweep then removes the gates that drive nothing once the registers have
moved to the new cones:

.. list-table:: cone comparison on the release database
   :header-rows: 1

   * - Figure
     - Count
   * - registers changed
     - 34
   * - cells added (new cones, synthesis buffers skipped)
     - 78
   * - cells removed (dead gates of the old cones, two of them hold buffers)
     - 60
   * - nets added, removed, with changed pins
     - 78, 60, 132

These figures set the ECO configuration's goals before the stage ran
(``signoff/mud_errors_clear.toml``).

Stage
-----

``flow/functional_eco/place.tcl`` reads ``6_final.odb``, removes the
fillers, applies the patch, puts each new cell at the mean of its nets'
pins, and legalizes with every other cell locked (78 cells moved by at most
1.5 um; HPWL unchanged at 406,722 um). Hold on the changed registers is
judged on placement parasitics. The first version put delay cells on the D
pins of ``rdata[1:0]``, which are also the ends of the long paths from the
bridge's address registers under the 1,000 ps maximum delay from ``pclk``
to ``clk``. After the route that path missed by 21.6 ps at SS::

   errors_clear_hold112842/Y (HB4xp67_ASAP7_75t_R)   114.1   888.3
   errors_clear_hold312844/Y (HB4xp67_ASAP7_75t_R)   109.7   998.0
   registers.rdata[1]$_DFFE_PN_/D                             998.0
                                                   -21.6   slack (VIOLATED)

The cause is the clock skew between the counters (about 260 ps of insertion
at FF) and ``rdata`` behind the read gate (about 441 ps): the short paths
from the counters to ``rdata`` need delay that the long path cannot afford.
The stage now puts each delay cell on the input of a new cell that the
worst hold paths share and that keeps 200 ps of setup, nearest the
register. Ten ``HB4xp67`` cells went in, and setup on those paths kept
90.8 ps on placement parasitics.

``flow/functional_eco/route_passes.sh`` routes the 220 nets whose pins
changed. The detailed router rips up whatever it may touch, so
``flow/functional_eco/route.py`` writes the placed database as DEF, reads it
into a scratch database, turns the wiring of the other 74,523 nets into
fixed shapes (1,209,819 of them), and runs the release's global and
detailed route settings there. The routed nets go back into the placed DEF
as text, because OpenROAD's Python interface cannot read a wire's patch
rectangles (``dbWireDecoder.getRect`` takes its results by reference), and
``flow/functional_eco/read_route.tcl`` reads that DEF into
``5_4_patch.odb``.

The first version held the other nets as special wiring. The router
finished with no marker::

   route: 74523 nets held as 1209819 fixed shapes, 220 nets to route
   [INFO DRT-0199]   Number of violations = 365.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.       (last pass)

but sign-off's routing check then found 33 corner spacings on M2 and M3
and four end-of-line markers, and its deck ten M3.S.6 corner spacings, each
between a rerouted net and a held one::

   fail rules/Corner_Spacing/M3: 23 in .../routing/violations.txt: _000799_ and errors_clear_n22 at 84.195 26.381 um, ...
   fail rule/M3.S.6: 10 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (95.93, 21.16) in mud, ...

The router spaces its wires from special shapes by its basic rules only. The
route step now checks itself: after each pass it runs the router's rule
check (``drt::check_drc``, ``flow/functional_eco/check_route.tcl``) over
the box of the rerouted nets' cells, on the read-back database and on the
release's database, and ``flow/functional_eco/compare_drc.py`` keeps the
markers that the release lacks. On the special-wiring route it found 45,
the sign-off's among them. Two ways to mend them failed. Keeping the held
nets of the markers regular in a second pass moved the route onto other
held nets (45 markers, then 26 with 22 other nets). Keeping regular every
held net within 100 nm of the new wires (2,219 nets) made the router's
second pass run for over five minutes with 670 markers, and it was stopped.
Held as routing obstructions, the same shapes gave a first pass with three
corner spacings between two nets, and a second pass with those three nets
kept regular gave none::

   route: 74523 nets held as 1209819 obstructions, 220 nets to route, 0 neighbours kept regular
   compare_drc: 8 markers added, 3 between two nets, 3 new neighbours
   route: 74520 nets held as 1209793 obstructions, 220 nets to route, 3 neighbours kept regular
   compare_drc: 9 markers added, 0 between two nets, 0 new neighbours

The build of this record ran the two passes with an earlier
``compare_drc.py`` that counted markers of one net too, so it started a
third pass, which was stopped; the committed script, run on the second
pass's reports, ends the step there, and the read-back and final stage were
run again from the second pass's DEF. The nine markers left have one net
each: end-of-line and spacing markers of
``net4890`` on M3 and ``errors_clear_n3`` on M4 against a shape of no net
(a supply stripe, a pin or a cell's obstruction). Over the same box the
router's check gives the release's database 104 markers, 95 of them
end-of-line and spacing markers, and sign-off passes that database, so the
step prints markers of one net and leaves them to sign-off's routing check
and decks.

The DEF keeps no global connection rules, so the first final stage left
the fill and the new cells off the supplies, and sign-off's ``grid`` failed
(946,538 supply pins on no net) with ``ir``. The read-back now adds the
rules of ``flow/pdn.tcl`` and connects them. The release's final stage
(``flow/final.tcl``) then fills, writes the database, netlist, SPEF and
reports, and the release's GDS and LEF rules follow. The final stage needs
``QT_QPA_PLATFORM=offscreen``, which the Makefile exports.

.. list-table:: steps of ``make eco`` on 22 December, eight threads (the final stage six, as in the release)
   :header-rows: 1

   * - Step
     - Wall time
   * - patch, placement, hold (00:44:56 to 00:49:22)
     - 4 min 26 s
   * - route, two passes with their checks (03:10:36 to 03:25:49)
     - 15 min 13 s, of which the router 4 min 36 s a pass
   * - read back, final stage, extraction, GDS, LEF
     - 5 min 4 s

Synthesis of the patched copy takes about 5 minutes and the cone comparison
1 to 4 minutes on one core, before these steps.

``runs/eco_route.png`` is the final stage's picture of the ECO's database,
reduced. The rerouted nets' cells lie between 52 and 111 um in x and 0 and
57 um in y (the box of the route check), and the picture is the release's to
the eye.

The ECO's LEF is release 1.0.1's byte for byte (``cmp`` of
``build/errors_clear/mud.lef`` and ``build/mud/mud.lef``).

Timing
------

The final stage's figures, on extracted parasitics (``reports/6_summary.txt``
of each build):

.. list-table:: ps
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - setup WNS, SS
     - +15.6
     - +15.6
   * - hold WNS, SS
     - +5.6
     - +5.5
   * - hold WNS, FF
     - +3.8
     - +3.8
   * - cells
     - 73,366
     - 73,394
   * - hold buffers (named ``hold*``)
     - 7,522
     - 7,520

The paths from the bridge's write data and address to the counters and
``rdata`` cross from ``pclk`` to ``clk``. They are bounded by the existing
``set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to
[get_clocks clk]`` and its hold false path in ``constraints/mud_func.sdc``;
no constraint was added. The crossing check's qualified scheme for
``bridge.address*``, ``bridge.write*`` and ``bridge.wdata*`` covers them.

Sign-off and own checks
-----------------------

``signoff run signoff/mud_errors_clear.toml --record -j 8`` on the first
build ended in ``SIGNOFF FAIL``: ``grid`` (the supply pins above), ``ir``,
``routing`` and ``drc`` (the corner spacings above) failed, and timing,
equivalence with the patched netlist, the rtl pairing with the patched RTL,
the bench, gate-level simulation, coverage, mutants, crossings, ``frozen``
and the goals passed. Its figures went into ``runs/signoff.csv`` and are
replaced by the second run's.

The second run, on the database of the route in passes (commit ababed1),
ran from 03:33 to 04:17 on 22 December. Routing, DRC (0 violations), LVS,
IR drop (1.16%), the grid and every other check passed, as did the goals
and ``frozen`` (ports, pins, pin order, outline, clock tree and placement,
with the 60 removed cells excepted):

::

   SIGNOFF PASS mud_errors_clear: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: sign-off figures, release 1.0 (``signoff_4.rst``) and the ECO (second run)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - setup slack, SS
     - +9.0 ps
     - +8.9 ps
   * - hold slack, FF
     - +3.8 ps
     - +3.8 ps
   * - cells added, removed, resized, moved
     -
     - 88, 60, 0, 0 (goals 112 and 60)
   * - nets rerouted
     -
     - 280 (goal 338)
   * - wire length
     - 460,720 um
     - 461,655 um
   * - power (workload)
     - 49.85 mW
     - 49.85 mW

``signoff run signoff/mud_errors_clear.toml --release -j 10`` on the same
database then ran from 04:18 to 04:48 and ended in ``SIGNOFF PASS
mud_errors_clear: 30 passed; not applicable: antenna, rebuilt, levels,
faults``, with the record check comparing its figures with those just
recorded (16 of 16 items).

The project's own checks on the same database (``make -k eco-checks``,
03:40 to 03:59) all pass: the scan shift through all eight chains (1,288
and 7 x 1,287 flops), the four-state reset on the patched RTL, the
port-register clocks, utilization 57.4% of the L, SLVT 6.2% (4,525 of
73,394 cells), 36 flops outside every clock gate, and the power ratios 7.1%
(idle) and 50.5% (two streams) on the final netlist with its SPEF and the
patched bench.

Hand-off
--------

``make -j2 handoff HANDOFF_THREADS=3`` wrote the views of release 1.1 from
``build/errors_clear`` into ``build/errors_clear/handoff`` in 22 min 26 s,
beside the sign-off run. Every view was read back, and the model comparison
passed in all three cases at SS and FF (16,776 figures, none optimistic by
more than 0.2 ps, the same worst figures as on the release database). The
abutment trial routed 702 of 702 nets with no violation, the placement
check gave the eight expected results, and the top timing trial found no
optimism. The four models differ from 1.0.1's in 648 to 681 lines each; the
LEF and ``mud_func.sdc`` are the same files. The LEF was compared with
``cmp`` against ``build/mud/mud.lef``, the final stage's LEF of the release
database.

CI
--

``.ci/run`` from a clean clone of 2b70735 with an empty HOME passed in
23 min 20 s, beside the ECO's route passes on eight threads. The ECO's
function groups took 1 min 45 s of it::

   ci-eco-function starts at 02:37:08
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 104 s
   ci-eco-function ends at 02:38:53

One clear of two fields
-----------------------

The error field part of ``registers`` moved the events of two fields across
a write that clears one of them, so a clear that drops the event of its own
cycle read like a correct clear one cycle later. The bench patch now adds a
sweep in which one write clears two fields, once for each field that ends a
response: framing with the trigger errors (0x00FF00FF), refused with the
trigger errors (0x00FFFF00) and abort with the trigger errors (0xFFFF0000).
Framing, refused and abort counts all come from the end of a response, so
no two of them fall at one edge, and only a trigger error can stand beside
one of them. Each response is held with its header up, so that the header
is taken at the edge of the last of three trigger errors, and that pair is
moved a cycle at a time against a write started at a fixed ``pclk`` edge.
The held framing response sends no beat after its error, and the abort
falls in capture.

The two events do not reach the counters at one edge. A probe of the
counter inputs over all twelve runs, in a scratch copy of the bench that
was not kept, found the end of a response counted
exactly one edge after the last trigger error (37 such pairs in
``registers``), and never at the same edge. The sequencer registers the end
count at the edge that returns it to idle, and in that cycle a
``trig_start`` is accepted and not counted as an error. The check therefore
compares the two cleared fields one offset apart: the end's field must read
1 at offset o - 1 exactly when the trigger errors read 1 or more at offset
o. A literal check that the two agree at the same offset failed on the
patched RTL in every pair and passed the copies it was meant to catch, so
it was not kept. In all three pairs the clear meets the end at offset 4 and
the last trigger error at offset 5. The ``registers`` run grows from 41,043
to 44,147 cycles and from 75 to 99 responses, and runs in about 2 s built
at ``-O0``.

Fifteen hand-made mutants now live as patches in
``eco/errors_clear/mutants``, applied on the patched copy by
``scripts/eco_mutants`` (``make eco-check-mutants``, part of ``make
signoff``). The first ``BENCH FAIL`` line of each, from ``make
eco-check-mutants`` on the patched bench (6 min 55 s, three builds at a
time):

.. list-table:: hand-made mutants against the patched bench
   :header-rows: 1

   * - Mutant
     - First failure
   * - ``one_field_0`` (framing loads zero on a clear)
     - edge 39879: framing field read 0 after a clear at offset 4 and trigger error field 1 at offset 5
   * - ``one_field_1`` (refused)
     - edge 40871: refused field read 0 after a clear at offset 4 and trigger error field 1 at offset 5
   * - ``one_field_2`` (trigger errors)
     - edge 39975: framing field read 1 after a clear at offset 4 and trigger error field 0 at offset 5
   * - ``one_field_3`` (abort)
     - edge 41751: abort field read 0 after a clear at offset 4 and trigger error field 1 at offset 5
   * - ``lane_reversed``, ``lane_rotated``
     - edge 20967: read of 0x00c gave 0x00040101, expected 0x01040100
   * - ``byte_and``, ``bit_seven``
     - edge 20967: read of 0x00c gave 0x01040101, expected 0x01040100
   * - ``bit_zero``
     - edge 34143: ERRORS after a write of 0x00000080: 0x017b0201, expected 0x017b0200
   * - ``fields_swapped`` (refused and trigger errors)
     - edge 34527: ERRORS after a write of 0x00008000: 0x01000201, expected 0x017b0001
   * - ``whole_clear_0``
     - edge 33871: ERRORS after a write of zero: 0x01030100, expected 0x01030101
   * - ``whole_clear_3``
     - edge 20967: read of 0x00c gave 0x00040100, expected 0x01040100
   * - ``identity_old``, ``identity_other``
     - edge 1455: read of 0x000 gave 0x4d554401 (0x4d554403), expected 0x4d554402
   * - ``every_field`` (all four load zero)
     - passes, listed in ``eco/errors_clear/mutants/survivors``

The ten mutants of the first bench patch were not kept as files, so they
were made again from their description above. The script fails on a mutant
that survives without being listed, on a listed one that is caught and on a
run with no verdict. It was seen to fail on a folder holding a patch that
changes only a comment (``no_change: SURVIVES``) and ``one_field_2`` listed
as a survivor (``caught, but listed as a survivor``).

``every_field`` is a register file that performs every clear of
``ERRORS`` one ``clk`` edge later and keeps the event of that cycle. The
interface manual counts the answer's ``clk`` edges from the request inside
the block and fixes the timing at the ports only to the wait states, and no
document gives the ``clk`` cycle in which a counted event falls, so the
ports cannot tell the two apart. The pair check also writes down the
one-edge lag of the end counts, which no document states, so a register
file that counts the end of a response at another edge fails it
(verification plan, Not checked).

Sign-off of the function groups on the patched copy, with its own output
folder::

   signoff run signoff/mud_errors_clear.toml --only lock,design,bench,coverage,mutants -j 4 --out build/eco_function
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        16 of 16 items passed, 248 s
   PASS  coverage     3 of 3 items passed, 249 s
   PASS  mutants      2 of 2 items passed, 455 s
   SIGNOFF PARTIAL mud_errors_clear (not signed off): 5 passed

The draw's survivors are those of the 1.1 record (7, 29, 91, 99 and 108).
``rtl/``, ``tb/``, the RTL patch and every stage are unchanged. The bench
patch is an input only of the patched copy's step, whose output
``sources.done`` is empty, and synthesis sums the patched RTL, which does
not change, so no synthesis or layout step is redone.

Not run
-------

The uninterrupted rebuild of the 1.1 commit from a clean clone on an empty
build folder (release 1.0's database, the ECO, both sign-off runs, the own
checks and the hand-off) and release 1.0's configuration on the rebuilt
database were not run with the runs above. They ran later from a clean clone
of e80e20b (``signoff_6.rst``) and gave the figures of this record again.
