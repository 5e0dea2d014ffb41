Release 1.2, third attempt: small chain stages, free-flop leaves, port steps at both corners
===========================================================================================

The first attempt ("Release 1.2, first attempt") routed clean and signed off
every item but two: power was 49.584 mW against the goal of 49.3, and one
clock pin was 0.03 ps over the 60 ps slew limit at TT. Its own
port-register check failed, which the second attempt ("Release 1.2, second
attempt") mended at the tree stage without being routed. This attempt keeps
the second attempt's tree stage and adds the changes below, each from a
figure of the first attempt's final database. It was judged at the tree and
global route stages from the first attempt's placed database in a work
folder (``/var/cache/work/cts8``, six threads), and then built as release
1.2 from a clean clone of its commit, e60c086, on an empty build folder
(section "Rebuild and sign-off").

Causes read first
-----------------

The instance power table of the first attempt's sign-off run
(``build/signoff/mud/power/instances.tsv``, TT, the locked workload) gives
the standard cells 11.90 mW. Of the clock's 3.75 mW, the 118 BUFx12f of the
builder's delay chains on ``clk`` (``delaybuf_*``) took 1.132 mW (0.650
internal, 0.482 switching), since the chains of the root run above every
clock gate and toggle every cycle, and the 29 BUFx12f trim buffers, each
driving one clock pin, took 0.197 mW. The Liberty tables at TT give a
BUFx12f into its own input 16.3 ps and 2.87 units of internal energy a
cycle, a BUFx6f into the same load about 16.6 ps and 1.45, and a BUFx4f 18.0
ps and 0.99. Leakage of all standard cells is 0.107 mW, so threshold swaps
cannot give the 0.28 mW that the goal needs.

The pin over the slew limit, ``estimate_reset``, was one of the 23 free flops
of the ``clk`` root. The tap passes moved each of them on its own, and all
23 ended on one delay chain tap, ``delaynet_131_clk``, 14.5 to 42.1 um from
its buffer, in two groups about 50 um apart. The second attempt's tree put
them on the same tap.

Changes (flow of e60c086)
-------------------------

* Free flops (``flow/cts.tcl``): each set of free flops within 25 um of a
  first one gets a BUFx6f leaf buffer at its centre, fed from that flop's
  leaf; the passes and the early-straggler step move the buffer's input like
  a gate's, and the buffers' outputs are no taps. Three leaves: 16, 5 and 2
  flops.
* Trim buffers are BUFx4f instead of BUFx12f.
* Small chain stages: once the bank gates have moved and unloaded chain
  buffers are gone, every ``delaybuf_*`` stage that drives only the next
  stage becomes a BUFx6f (75 stages), before the port-gate steps.
* Port registers at both corners: after the port-gate tap moves (which
  judge the slow corner on the mean of a gate's port registers), a gate
  whose worst port register lies more than 20 ps off the mean at either
  corner, and early at one of them, gets a BUFx4f in front of its clock pin;
  then a leaf whose port registers lie more than 18 ps late at SS becomes a
  BUFx12f. Each change stays only where the worst port register at the worse
  corner comes nearer the mean. The offsets are read with the sign-off's own
  measure (``::clock_arrival``, midway between early and late), as
  ``scripts/port_clocks`` reads them.
* Lockup latches in hold repairs (``flow/scan_common.tcl``, used by the
  tree, global-route and post-route stages): during each hold repair the
  latches are freed from dont_touch, every other latch cell is barred, and
  the mark is set again after it.

Tries that were dropped
-----------------------

* Every chain stage a BUFx4f right after the builder, before the passes:
  the loads that the passes hung on the weaker stages slowed the chains, and
  the passes swung, worst gate 114.5, 109.7, 89.4, 304.5, 248.8 and 365.3 ps
  from the mean in six passes, latest register at 1,138.5 ps. Stopped.
* Pure stages a BUFx4f after the six passes, the small stages kept from
  taking loads, and four more passes: the passes did not settle (worst gate
  39.1, 81.1, 61.5, 59.8 ps), the early-straggler step added 216 trim
  buffers, and the bank gate ``north_gate.icg`` ended 73 ps off its target
  for lack of taps. Dropped.
* On the second attempt's tree database, with placement estimates, the swap
  alone moved the register offsets from the mean by: pure stages to BUFx6f,
  -2.1 to +4.4 ps (taken); pure stages to BUFx4f, -8.4 to +25.0 ps; stages
  with one load of any kind to BUFx6f (87), -3.6 to +5.7 ps; every stage to
  BUFx6f (121), -17.6 to +28.6 ps.
* The first run of the adopted tree stage (without the latch step) stopped in
  its second hold repair, the 15 ps pass with the links inside one gate held
  by dont_touch, with ``[ERROR RSZ-3009] insert_buffer failed on drvr_pin
  'control.cfg_noise\[6\]$_SDFF_PP0_/QN'`` after ``[WARNING RSZ-3015]
  insertBufferBeforeLoads: no loads specified``. With the latch step the same
  stage ran to its end. That net is not a latch's: on the finished tree it
  drives the SI pin of ``control.cfg_noise[20]`` (a link inside one gate,
  dont_touch during that pass) and an AND2 input. So the latch step did not
  remove a cause that was found; the repair's choices changed with it, and
  the stop may come back on another tree where a driver's net is dont_touch
  in the second pass. This is listed as open in the README. The comment
  above ``free_lockup_latches`` in ``flow/scan_common.tcl`` and the message
  of e60c086 name the latch as the cause, which was not shown; the comment
  stays as it is at the release's commit, so that the flow at the tag and
  after it stay the same.

Tree and global route
---------------------

.. list-table:: from the first attempt's placed database, each stage after its repairs; placement and global-route estimates (``reports/4_cts_summary.txt``, ``reports/5_1_summary.txt``)
   :header-rows: 1

   * - Figure
     - Tree, 2nd
     - Tree, 3rd
     - Global route, 2nd
     - Global route, 3rd
   * - cells
     - 67,207
     - 67,084
     - 67,310
     - 67,171
   * - cell area (um2)
     - 9,967.2
     - 9,941.5
     - 9,985.1
     - 9,956.1
   * - hold delay cells
     - 1,295
     - 1,161
     - 1,311
     - 1,179
   * - clock buffers
     - 1,403
     - 1,418
     - 1,403
     - 1,418
   * - setup WNS at SS (ps)
     - +0.7
     - -0.0
     - +0.3
     - 0.0
   * - hold WNS at FF (ps)
     - +6.2
     - +6.2
     - +5.5
     - +5.1
   * - overflow
     -
     -
     - 0
     - 0

.. list-table:: ``scripts/tree_report`` and ``scripts/port_clocks`` on the tree databases (placement estimate)
   :header-rows: 1

   * - Figure
     - Second attempt
     - Third attempt
   * - ``clk`` insertion at SS, mean and spread (ps)
     - 468.1, 63.4
     - 466.2, 66.7
   * - ``clk`` insertion at FF, mean and spread (ps)
     - 290.0, 51.3
     - 286.6, 50.5
   * - port registers at SS, earliest and latest (ps)
     - -16.3, +23.7
     - -15.8, +22.3
   * - port registers at FF, earliest and latest (ps)
     - -20.0, +16.6
     - -19.5, +16.3
   * - delay cells on SI, D, macro inputs, shared
     - 114, 679, 501, 1
     - 117, 582, 457, 5

The port steps' lines::

   port gate control.copy_gate.icg: worst port register -29.1 ps from the mean, -19.6 ps behind a trim buffer
   port leaf clkbuf_leaf_9_estimate.output_clk: worst port register +23.1 ps from the mean, +13.6 ps on a BUFx12f
   port leaf clkbuf_leaf_8_estimate.output_clk: worst port register +25.4 ps from the mean, +16.5 ps on a BUFx12f

Without them (the same tree before the two steps) the copy gate's 64
trigger registers lay at -15.7 ps at SS but -29.1 ps at FF, and the
estimate output registers up to +24.8 ps at SS. From the tree stage to
extraction, the first attempt's late port registers at SS moved 6 to 8 ps
later (trigger +31.7 to +40.0, estimate output +22.0 to +30.0, LTF output
+22.3 to +29.0 ps; ``scripts/port_clocks`` on its tree and final
databases), which is why the steps aim at 18 and 20 ps. The LTF input
registers keep +22.3 ps at SS on the builder's BUFx12f leaves, which the
leaf step leaves as they are; in the first attempt that group went from
+26.8 to +24.6 ps.

``scripts/tree_report`` with the first attempt's workload activity
(``build/power/6_final/workload.vcd``, 99.9% of pins annotated, TT) on the
two global-route databases gives the standard cells and macros at 35.344
mW against 35.737 mW: clock 3.774 against 4.138, combinational 5.436
against 5.459, sequential 3.496 against 3.502, hold delay cells 0.083
against 0.114. These are estimates on global routes, not the sign-off's
figure; 0.39 mW less than the first attempt's 49.584 mW would be about
49.19 mW.

The floorplan check passes on the tree database (eight chains, 1,288 and 7
x 1,287 flops, mean link 4.3 um, 55.6% of the L). Each chain starts and ends
within 6.1 ps of the ``clk`` mean by the tree stage's own arrival.

Rebuild and sign-off
--------------------

``/var/cache/rel/run.sh e60c086`` cloned the project, checked out e60c086
and ran ``make -k signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` on an
empty build folder from 07:22:50 on 23 December, then ``make handoff``. A
CI rehearsal of e60c086 with an empty HOME ran beside the first 27 minutes
(``.ci/run``, pass, 26 min 33 s).

* Synthesis and placement gave the first attempt's databases byte for byte
  (``1_synth.v`` and ``3_3_repair.odb``, sha256 prefixes 261f7088a5034699
  and 15ef01c09f44633b), and the tree and global route gave the work
  folder's databases above byte for byte (``4_1_cts.odb`` 33340e8f94a6c1d7,
  ``5_1_grt.odb`` cd8648c9d3696d8a).
* The detailed route took 1 h 23 min 50 s on twelve threads, with markers
  falling 14,702, 1,240, 518, 3, 2, 2, then 1 for eleven passes, and 0 after
  the eighteenth (first attempt: 14,684, 1,308, 472, 2, 2, 1, then 0 after
  21 passes in 76 min 59 s).
* The post-route stage found hold at -7.1 ps at FF on the extracted wires
  after its threshold swaps (30 registers to a slower threshold), so it
  added 13 buffers, and routed their 26 nets with the 68,507 other nets held
  as obstructions, clean after one pass (708 s); its rule check over the
  route's box found no marker added. Afterwards: setup +28.7 ps at SS, hold
  +19.1 ps at SS and +4.5 ps at FF, 67,184 cells, 9,957.4 um2, 1,192 delay
  cells. No clock buffer needed the swap for late port registers.
* Final stage: 67,184 cells, 9,957.4 um2 (55.6% of the L), 1,192 delay
  cells (121 on SI pins, 608 on D pins, 457 on macro inputs, 6 shared;
  ``scripts/tree_report`` with the SPEF). The hand-off LEF equals release
  1.1's byte for byte (``cmp`` against the LEF of the rebuild of release
  1.1 and of the first attempt). sha256 prefixes: ``6_final.odb``
  b1e33342568d37d2, ``6_final.v`` d8cdf478f07be848, ``mud.lef``
  2563fbc012f5cd5a.

.. figure:: recovery_3.png

   The routed final database of the release build (``build/mud/6_final.png``,
   reduced).

The sign-off run (``--record``, ten cores) ended in::

   SIGNOFF FAIL mud (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``clocks`` fails on slew alone: ``slew/func/TT`` and ``slew/shift/TT`` 62.003
ps (at most 60) at ``estimate.slot[2].word[255]$_DFF_P_/CLK``, 5 of 10,306
pins over. These are registers of one leaf of an estimate slot gate, not the
free flops; their cause has not been read yet. Everything else passes,
``goals`` included:

.. list-table:: sign-off figures (``build/signoff/mud/report.json``)
   :header-rows: 1

   * - Figure
     - First attempt
     - Release build
   * - power at TT on the workload (mW)
     - 49.584
     - 49.214 (goal 49.3)
   * - clock, sequential, combinational, macro (mW)
     - 3.75, 3.36, 4.79, 37.68
     - 3.41, 3.36, 4.77, 37.68
   * - ``clk`` mean insertion at SS and FF (ps)
     - 439.5, 273.8
     - 438.7, 271.7
   * - skew, port skew (ps)
     - 89.0, 40.0
     - 80.8, within 23.8 (own check)
   * - setup at SS, hold at SS and FF (ps)
     - +28.9, +22.4, +5.6
     - +27.5, +16.2, +4.5
   * - clock slew, worst corner (ps)
     - 60.028 at TT
     - 62.003 at TT
   * - IR drop
     - 1.149%
     - 1.149%

``runs/signoff.csv`` is the one this run wrote. The make of the run script
then ran the project's own checks, and all passed (``checks rc 0``); the
same checks and ``make handoff`` had also been started by hand, niced,
beside the sign-off run once the final stage had written its files, so that
their results were ready early: scan shift, four-state
reset, port-register clocks (within 23.8 ps at SS and 13.2 ps at FF of the
means 438.7 and 271.7 ps), utilization, SLVT share, ungated flops, power
ratios and the fifteen hand-made mutants (as listed) pass; ``make handoff``
passes (abutment 702 of 702 nets routed, no violation). ``make -k
signoff`` took 3 h 48 min 29 s from the clone to the end of its own checks,
beside the CI rehearsal and the checks and hand-off run by hand.

Not done: ``signoff run --release`` (the run fails ``clocks``), the tag
v1.2, the integration notes' insertion table for 1.2 and the top timing
trial's figures in the record (the trial ran inside ``make handoff``; its
report was not read), the mend of the five slow clock pins.
