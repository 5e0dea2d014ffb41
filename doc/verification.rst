Manitoba-MUD verification
=========================

The testbench ``mud_tb`` (``tb/mud_tb.sv``) checks ``mud`` at its ports
against the specification and the interface manual. It stands the design once
as ``dut``, drives every input, and judges every output in every cycle after
the first core reset has acted. Expected estimate and report beats come from
the cases that the reference model writes to ``tests/cases`` (see
:doc:`model`). Everything else the bench works out for itself: the headers of
refused, aborted and framing-error responses, the silent response of the
``cases`` run, the sequence numbers, the counters and every register value.

The bench is built by Verilator with ``--binary --timing`` and run by the
sign-off command (``signoff run signoff/mud.toml --only design,bench``) from
the project's root, once for each entry of the bench's plusargs in
``design.json``. It uses no DPI, writes no file, and reads the case files with
``$readmemh``. A run passes when its last line is ``BENCH PASS``. Each failed
check prints a line that starts with ``BENCH FAIL`` and names the cycle, the
beat or register, and the expected and actual values.

Structure
---------

``clk`` takes its period from ``+period_ns``. ``pclk`` runs at 8 ns with a
phase offset that depends on the run's name and seed, so that each run meets
the two clocks at another phase and no ``pclk`` edge falls on a ``clk`` edge.
Part of the ``apb_reset`` run switches ``pclk`` to 1.842 ns, shorter than
three ``clk`` periods, and back, without a short pulse.

A monitor on the rising edge of ``clk`` samples the ports and keeps the model
of the response in progress. The same process drives the LTF source, the
ready inputs of the two output streams, and ``trig_start`` and ``trig_abort``
at edges that the runs schedule, so that every aimed edge is exact. A second
monitor on ``pclk`` samples the APB inputs and outputs, checks the APB reset
windows, counts the wait states of each access and watches ``apb_rdata``
between accesses.
The run scripts wake 0.1 ns after an edge, read the settled state, and set
what the next edge samples.

The clock gates cannot be seen at the ports. With ``GATE_RULES`` defined,
the bench binds a watcher, ``gate_watch``, to every instance of the kit's
``ICGx1_ASAP7_75t_R``. Each watcher enrols its gate by its instance path under
``dut`` and records the time of every rising edge of ``GCLK``. The path gives
the gate's domain (``bridge`` gates are on ``pclk``), whether it is a branch
gate, and the antenna, symbol slot and stream that it serves. A process
0.05 ns after each edge of ``clk`` and of ``pclk`` judges every enrolled gate
against the gate rules below. A run that enrols some gates fails unless it
finds the 3 branch gates, the 2 bridge gates, the 32 staging slot gates and
the stream and antenna gates. A run that enrols none prints that the gating
rules are not judged.

The sign-off builds the bench without ``GATE_RULES``, because its bench may
not reach inside the design, and a gate-level netlist has no gate cell left to
bind to once the sign-off has inlined every cell. ``make ci-gates`` builds the
bench on the RTL with ``GATE_RULES``, the project's flop, gate and macro
models from ``tb/models``, and ``-O0`` for the long initial process, and
passes when every run of the bench passes and has enrolled the gates.

A response starts in the bench's model when ``trig_start`` is sampled high
while the model is idle and the core is out of reset. The model then copies the
profile from its own register model, applies the refusal rules, and queues the
expected beats of the case that the run names. The sequence number is the
bench's own count of accepted triggers since the last core reset. A response
ends in the model in the cycle in which both its last estimate beat and its last
report beat are accepted, so a ``trig_start`` in that cycle counts as a
trigger error and one in the next cycle starts the next response.

Case files
~~~~~~~~~~

A run loads its cases by name from ``tests/cases/NAME``. ``info.hex`` gives
the beat counts, the profile number, N_STS, N_LTF and the expected status.
``regs.hex`` gives the profile's ``CFG`` and ``NOISE`` words and the eight
``LTF_SIGN`` words, which the bench writes before the trigger when they differ
from the register model. The bench sends ``ltf.hex`` beat by beat, compares
every accepted estimate beat with ``est.hex`` and every report beat with
``rpt.hex``, and substitutes its own sequence number and profile into bits
31:24 and 6:4 of the header. A run whose case is missing fails.

Rules checked in every run
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Check
   * - estimate beats
     - Each accepted beat equals the next expected one in data, ``est_tuser``
       and ``est_tlast``. No beat is accepted outside a response or beyond its
       packet.
   * - aborted packet
     - The beats are a prefix of the expected packet. When at least one beat
       was accepted and none had ``est_tlast``, exactly one marker beat follows
       (data and ``est_tuser`` zero, ``est_tlast`` high). No marker follows an
       empty or complete packet.
   * - report beats
     - Each accepted beat equals the next expected one, ``rpt_last`` included.
   * - handshakes
     - A beat on ``est_`` or ``rpt_`` that is not accepted stays valid and
       unchanged in the next cycle, except when a core reset withdraws it.
   * - ``ltf_tready``
     - High in every cycle outside a capture while the core is out of reset.
       Low in the cycle after each accepted beat of a capture.
   * - core reset
     - ``ltf_tready``, ``est_tvalid`` and ``rpt_valid`` are low from the cycle
       after edge 2 to the cycle after edge 32 of the specification's Resets
       section. A ``trig_start`` in that window is ignored. At release edge 34
       ``ltf_tready`` is high and a trigger is taken.
   * - APB reset
     - ``apb_ready`` and ``apb_slverr`` are low from the cycle after edge 1 of
       ``presetn`` falling to the cycle after edge 0 of its rise.
   * - APB wait states
     - An access whose setup phase is sampled four or more ``pclk`` edges
       after both resets were last seen, and which meets neither reset, takes
       the wait states of the interface manual's APB section: 3, or 4 when it
       follows the previous such access at the next edge. The first access
       after an APB reset that ended an access with its request up takes 3 +
       max(0, 6 - k), k being the edges from the one that raised that request,
       which the monitor follows from the APB inputs. Exact counts are not
       judged within four edges of a ``pclk`` period of three ``clk`` periods
       or less.
   * - ``apb_rdata``
     - Changes only in a cycle in which ``apb_ready`` is high, or from edge 2
       of an APB reset to edge 3 after its release. It is zero after every
       access that ends with ``apb_slverr``, and from edge 2 of an APB reset
       until the next access ends.
   * - clock gates in a reset (``GATE_RULES``)
     - Every gate on ``clk`` passes every edge from edge 3 of a core reset to
       release edge 33, and both bridge gates pass every ``pclk`` edge from
       edge 2 of an APB reset to release edge 1.
   * - branch gates (``GATE_RULES``)
     - The gates of bank N, bank E and the datapath pass no edge while the core
       is out of reset and idle, from the ninth ``clk`` edge after a response
       ends and the third after ``trig_start`` was last high.
   * - leaf gates (``GATE_RULES``)
     - During an accepted response that is not refused, no gate of an antenna
       outside the profile's mask, of a symbol slot at or above N_LTF, or of a
       stream at or above N_STS passes an edge. The gates of the multiplier
       operands and of the stream sums may pass one edge in each response,
       which clears them.
   * - latency
     - For every response with status OK in which no beat waited on a low
       ready, the cycles from the last accepted LTF beat to the later of the
       last estimate and report beats are at most 2,400.
   * - registers
     - Every read is compared with the bench's register model, which follows
       the writes, the counted events and the core resets.

Every run has a watchdog at 300,000 ``clk`` cycles, and each wait for a
trigger, a response or an APB access has its own limit. A run without
back-pressure prints ``FIGURE latency_cycles N``, the worst latency over its
responses.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Review finding
   * - ``+test=workload``
     - Four back-to-back responses of four streams over four symbols
       (``workload_0`` to ``workload_3``, profiles 0 to 3), LTF beats every two
       cycles, each trigger in the cycle after the previous response ends, both
       ready inputs high. Each response's ``LTF_SIGN`` words are written
       during its own capture, before its decode reads them. The run gives the
       activity for power.
     -
   * - ``+test=idle``
     - Both clocks run with no trigger and no access for as long as the
       workload. No output moves after reset.
     - R8
   * - ``+test=two_stream``
     - Two streams over two symbols (``two_stream_0`` to ``two_stream_3``),
       triggered every 3,515 cycles, the response period that the workload
       run prints.
     - R8
   * - ``+test=backpressure``
     - One case for each row count and each N_STS (``single_1x1``,
       ``spare_1x2``, ``spare_2x4``, ``three_0``, ``spare_3x4``,
       ``workload_0``). ``est_tready`` toggles every cycle, is random, and is
       held low for over 450 cycles twice, the second time from the last three
       beats until the report has ended. The holds start one cycle later for
       each case. ``rpt_ready`` toggles, is random, or is held low for 420
       cycles from the first report beat.
     - R2, second review case 4
   * - ``+test=core_reset``
     - A core reset during capture with a beat held across it, during decode
       with ``est_tvalid`` held high, and after profile and sign writes, each
       followed by reads of every register at its reset value. Then 48 ``rst_n``
       pulses of one to five cycles, placed 0 to 47 cycles after the start of
       an APB read or write, each followed by a read that must return the
       reset value. A trigger held high at release edges 33 and 34, an access at the
       fourth ``pclk`` edge after edge 33, and clean responses at the end.
     - R3, R4, R5, R11
   * - ``+test=apb_reset``
     - ``presetn`` pulses at each ``pclk`` cycle of a write and of a read, each
       followed by an access whose setup phase is sampled at release edge 2.
       Then ``presetn`` pulses during capture, decode and the report of a
       four-stream response, which must complete unchanged, and a read of
       every register. Then an access to ``PROFILE0_NOISE`` set up with a
       one-edge ``presetn`` low and abandoned, followed 3 to 6 edges later
       by an access to ``PROFILE1_NOISE`` (read or write after a read or a
       write, with and without a write just before), at 8 ns and at 1.842
       ns: each read returns its own register, each write takes effect once,
       an abandoned write whole or not at all. A write cut one edge after its
       setup phase, after which ``apb_rdata`` must stay zero.
     - R11, P1, P2
   * - ``+test=abort``
     - ``trig_abort`` in capture (inside symbol 0 and at the symbol boundary
       after beats 255, 256 and 257 while the rest of the beats are still
       sent), in a decode stalled by ``est_tready`` (exactly eight beats and
       the marker), in decode, in the pilot pass, in the angles, and after the
       report has begun (ignored). The aims are taken from a reference response
       of the same case. Also an abort while idle, ``trig_start`` with
       ``trig_abort`` idle and busy, the nine refused cases of the model, every
       refused combination of N_STS, N_LTF and noise source, operand shifts 9
       to 15, a refused trigger followed by a whole response's beats, three
       framing errors, and ``trig_start`` while busy in each phase and in the
       cycle in which the response ends. Each is followed by a clean response.
     - R5, R10, second review cases 3 and 6
   * - ``+test=registers``
     - Reset values, four patterns through every read-write register,
       back-to-back reads and writes of the profiles, writes to ``ID`` and
       ``STATUS``, 20 unmapped or unaligned addresses, one event
       of each counter, 260 cycles of ``trig_start`` while busy so that the
       trigger count wraps, the clears, and ``STATUS`` in capture and decode.
       A profile is written during its own response, which must not change.
       A profile write is swept across ``trig_start`` one cycle at a time,
       and whole responses are run at the cycle where the write lands and the
       two before it. After a response refused on profile 2, a trigger on
       profile 1 is moved a cycle at a time against a ``STATUS`` read, which
       must read the whole idle word or the whole busy word, both seen.
     - second review case 5, P3
   * - ``+test=registers``, release 1.1
     - The register checks above, with ``ID`` at 0x4D554402 and the model's
       field clears, then the error field part: ``ID``, and a write of 0xFFFF0000 that clears ``RESPONSES``. Every
       field of ``ERRORS`` is made nonzero before each write to it. A write
       of zero, alone and during 120 cycles of trigger errors, each byte
       alone with 0x80 and with 0x01, then 0x00FF0000, 0x01000100,
       0x00420024, 0xFF0000FF, 0x10204080 and 0xFFFFFFFF. A refused response
       whose header is held ends at the edge of the last of three trigger
       errors, and this pair is moved a cycle at a time against a write that
       clears the trigger errors, then against one that clears the refused
       count. The cleared field must rise from 0 to its full count by at most
       one a cycle, and every other field must count every event. Then one
       write clears two fields: a held framing, refused or aborted response
       ending with three trigger errors is moved against a write of
       0x00FF00FF, 0x00FFFF00 or 0xFFFF0000. The end of a response is counted
       one edge after the last trigger error, so the end's field must read 1
       at offset o - 1 exactly when the trigger errors read 1 or more at
       offset o.
       ``presetn`` falls at each of 12 ``pclk`` edges from four before a
       write of 0x00018000, and after each the two selected fields are
       cleared or neither is, each outcome at least once. Writes while
       ``rst_n`` is low and in the first ``pclk`` cycle after it rises end
       with ``apb_slverr``, and the first served write after the reset clears
       the trigger errors counted from release edge 35.
     - E1 to E5
   * - ``+test=cfo``
     - ``cfo_n2``, ``cfo_n4``, ``cfo_10db``, ``cfo_20db``,
       ``cfo_correlated``, ``sign_flat_1x1`` and ``sign_flat_4x4``.
     - R1, R9, second review cases 1 and 2
   * - ``+test=cases``
     - Every other case of the model once: one, three and spare-row profiles,
       antenna masks, operand shifts, saturation and presence. Then
       ``single_1x1``, whose stream is present, and a silent response on
       profile 2 (N_STS = 1, N_LTF = 1, noise register 0x400) whose LTF beats
       are all zero. The bench builds the silent response itself. Every
       estimate, sum and angle is zero and the presence flag is clear. Its
       angles take two cycles each and end before the presence test, so a
       header that did not wait for the test would carry the flag left by the
       response before it.
     -
   * - ``+test=random +seed=N``
     - Fourteen responses drawn from a pool of cases, each on a random profile
       number, with random LTF gaps, ready patterns, trigger delays, aborts in
       capture or after it, and triggers while busy. Seeds 1 and 2 are run.
     -

Interpretations
---------------

The bench applies these rules where the specification leaves a choice.

* Refused responses are accepted triggers. They take a sequence number and
  update ``STATUS``.
* Header bits that the interface manual does not list (7, 11, 15 and 23:20)
  are zero.
* An aborted response with no estimate beat ends once ``est_tvalid`` has
  stayed low for 64 cycles with ``est_tready`` high after its header.

Four-state reset check
----------------------

``scripts/xcheck`` runs a second, short bench, ``xcheck_tb``
(``tb/xcheck_tb.sv``), under Icarus Verilog in four-state simulation. It is not
part of the sign-off bench. Every register and macro word of the RTL starts
unknown. Both resets are applied from time zero with every input known,
``rst_n`` for 16 ``clk`` cycles and ``presetn`` for 4 ``pclk`` cycles, and the
block then stays idle for 400 cycles after the core leaves reset. The run
fails when an output below is X or Z after its reset has acted, counting edges
as in the specification's Resets section, or when ``ltf_tready`` is not high
at the end.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Known from
   * - ``ltf_tready``, ``est_tvalid``, ``rpt_valid``
     - the cycle after ``clk`` edge 2
   * - ``est_tlast``, ``rpt_last``
     - the cycle after ``clk`` edge 3
   * - ``est_tuser``, ``est_tdata``
     - the cycle after ``clk`` edge 3, while ``est_tvalid`` is high
   * - ``rpt_data``
     - the cycle after ``clk`` edge 3, while ``rpt_valid`` is high
   * - ``apb_ready``, ``apb_slverr``
     - the cycle after ``pclk`` edge 1

The macros use the kit's ``fakeram_256x128`` model and the clock gates the
kit's ``ICGx1_ASAP7_75t_R`` model, both read from the platform's ``verilog``
folder. Icarus cannot parse the timing paths in the macro model's specify
block, and Icarus 13 rejects a genvar declared in its loop header once a port
expression compares it. The script therefore compiles copies in
``build/xcheck``, the macro model without its specify block and the RTL with
each genvar declared before its loop. It takes another RTL folder as its
argument, prints ``XCHECK PASS`` or one ``XCHECK FAIL`` line for each unknown
sample, and exits nonzero on a failure. The run takes about a second.

A copy of the RTL in which the estimate output's ``est_tlast`` and
``est_tuser`` register has no reset fails with ``est_tlast`` unknown in the
cycles after edges 3, 4 and 5.

Scan shift check
----------------

``scripts/scan_shift`` flushes the eight chains of a gate-level netlist (by
default ``build/mud/6_final.v``) under Icarus Verilog. One tester clock of
10 ns drives both ``clk`` and ``pclk``, and ``scan_en`` is high. Each
``scan_in`` takes its own pseudo-random sequence of 3,998 bits, longer than
three chains, and each ``scan_out`` is sampled on the falling edge. The check
finds each chain's length and inversion parity from the sequence it
reproduces, and passes only when every chain returns its own input after its
length, with the parity that its QN links give, when the eight lengths add up
to the SDFH cells of the netlist and lie within 3 of each other, when every
macro's ``ce_in`` stays low throughout, and when every clock gate passes its
clock throughout. A second run delays ``pclk`` by 2.5 ns, because with zero
delays the lockup latch of chain 7 behaves like a wire.

The shift mode's constraint cuts the hold checks to the scan flops' D pins and
the clock gates' ENA pins, which is safe only while neither is sampled with
``scan_en`` high. The check asserts this. In the simulated copy the D pin of
every SDFH cell and the ENA pin of every clock gate are cut from their nets
and take bits that the bench draws at random in every cycle, as do all
functional inputs, both resets included. A flop that samples D then breaks its
chain. Each gate's ``GCLK`` is compared with its ``CLK`` four times a cycle,
an eighth of a period from every edge of either clock, from the third cycle
on, and any difference fails.

The same constraint holds the functional inputs at 0, as the tester does
during shift, because each of them reaches only D and ENA pins and would
otherwise be a port timed for setup with its hold cut. The check drives those
inputs at random instead, which covers any value the tester holds.

The flops use the project's own models in ``tb/models`` and the other cells the
kit's, so the cells' own behaviour with SE high is taken from those models and
not tested. The simulated copy keeps only the logic that reaches an SI, SE or
clock pin, a macro's ``ce_in`` or ``clk``, or a ``scan_out``, because the
functional logic behind D pins takes over six times as long. The script stops
with exit code 2 on a missing tool, file or cell model. ``--work`` names the
folder of the simulated copy and the logs.

.. list-table:: Runs of the scan shift check
   :header-rows: 1

   * - Netlist
     - Result
   * - placed and stitched (63,417 cells)
     - pass, chains of 1,290 x 2 and 1,289 x 6, 72 s
   * - after the second clock tree (76,068 cells)
     - pass, 95 s
   * - after the third clock tree (74,059 cells, ``scan_en`` buffered)
     - pass, 122 s
   * - final netlist of the rebuild (75,970 cells, routed)
     - pass
   * - final netlist (75,978 cells, 10,314 SDFH, 240 clock gates), D, ENA and
       functional inputs random
     - pass, chains of 1,290 x 2 and 1,289 x 6, 140 s
   * - the same with SE of one SDFH in chain 6 tied low
     - fail, chain 6 reproduces no input
   * - the same with SE of one lane's sum gate tied low
     - fail, that gate's clock differs from its input in 4,096 samples, and
       chains 1 and 6, which hold its flops, reproduce no input
   * - one SI swapped between chains 2 and 5
     - fail, each of the two reproduces the other's input
   * - one SI left open in chain 3
     - fail, no input reappears and the output stays unknown
   * - lockup latch replaced by a buffer
     - fail in the run with ``pclk`` late, chain 7 one flop short
   * - scan enable of one ``ce_in`` gate tied low
     - fail, ``ce_in`` high during the shift
   * - release netlist of the clean rebuild (73,366 cells placed, 10,297
       SDFH), D, ENA and functional inputs random
     - pass, chains of 1,288 and 1,287 x 7, 114 s of simulation

Port-register clock check
-------------------------

``scripts/port_clocks`` reports, for each interface, the clock insertion delay
of the registers that its input ports reach through logic and of those that
drive its output ports, at the slow and the fast corner, and their offset from
the mean arrival of their clock. Arrivals are taken midway between early and
late, as the port budgets count them. It reads a database with a SPEF, or
estimates parasitics from the placement, and fails when a port register lies
more than 30 ps from its clock's mean or an interface has no register. The
database after the second clock tree failed it, with the capture sample flops
up to 126 ps late and the trigger samplers 392 ps early.

Sign-off and the project's checks on the final database
--------------------------------------------------------

``make signoff`` builds every stage up to the final database (through the
post-route ECO), GDS and
hand-off LEF, runs ``signoff run signoff/mud.toml`` on them, and then the
project's own checks: the scan shift check on ``6_final.v``, the four-state
reset check, the port-register clock check on ``6_final.odb`` with
``6_final.spef``, the utilization over the L (at most 62% on the final
database), the SLVT share (at most 25% of cells), the flops outside every
clock gate (at most 200), and the power ratios of the three bench runs on the
final netlist with its SPEF. The LEF stage also runs the floorplan check on
the final database, which follows each scan chain through the repair and
hold buffers between its links.

The block is hardened flat: there is no partition and no timing model inside
it, so the timing that sign-off reports for ``mud`` is its flat timing, from
its own extraction of the routed database, one corner at a time. The flow's
own figures (``reports/*_summary.txt``) load both corners in one session and
may differ from sign-off's by a few ps. The results of the whole runs are in
``runs/signoff.rst`` (the first routed design), ``runs/signoff_2.rst`` and
``runs/signoff_3.rst`` (the rebuilt design) and ``runs/signoff_4.rst`` (the
clean rebuild and the release run).

Not checked
-----------

``scan_out`` is not checked, because the netlist drives it from the chains.
The bench never stops ``pclk``, so the acknowledge that the register file
gives a request that stayed up through a core reset (specification, Register
crossing) is not exercised. A write performed twice with the same data is not
told apart at the ports, and at 1.842 ns only the reads after an abandoned
access fail on a bridge that drops its request in an APB reset. The bench's
model takes a report as begun one edge after the edge that raises
``rpt_valid`` for the header, so an abort aimed at that edge would be judged
against the wrong rule. No run aims there.
``ltf_tready`` is not checked in the cycle after the last beat of a capture,
nor in the two cycles after an abort or a framing error ends one. ``STATUS``
bits 11:8 and 23:16 are compared only while idle.
The cycle in which a counter clear meets a counted event is not aimed at,
because the bench cannot see the cycle in which the register file performs an
access. For the same reason the profile write in the cycle of ``trig_start``
is found by the sweep and not aimed at directly, and the error field part of
the release 1.1 ``registers`` run moves the events across a clear of
``ERRORS`` a cycle at a time. A field that drops the event of its own cycle
is caught against the other field of the same write, but a copy in which
every field of ``ERRORS`` drops it passes. At the ports that copy is a
register file that performs every clear one ``clk`` edge later, because the
interface manual fixes the timing of an access at the ports only to its wait
states. ``RESPONSES`` has no second field, so a clear of it that drops
its own cycle's event is not told apart either. An ``LTF_SIGN``
write during a decode is not made. The RESPONSES counter does not wrap in any
run. Scan and power are checked by the sign-off flow and the project's own
scripts, not by this bench. Clock gating is judged only on the RTL, by
``make ci-gates``, and not on a netlist. The wait states of an access that meets a
core reset are not checked.

Mutants that no run catches
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off draws mutants from the RTL. With the wait states and the hold of
``apb_rdata`` checked, a run of its function checks (lock, design, bench,
coverage and mutants) caught 28 of 30 mutants over all modules and 17 of 20 in
control logic. The APB bridge's acknowledge test inverted at the setup phase
now fails on the wait states, and the bridge reset's inversion lost at its two
clock gates on the hold of ``apb_rdata``. These survive every run of the
bench, because none of them changes a port in a way that the specification or
the interface manual defines.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why no port shows it
   * - ``combiner``, ``est_beat_last``
     - bit 1 of the kind inverted in the marker test, which then matches
       signature tokens
     - A marker token always carries ``tok_last``, so a marker beat keeps
       ``est_tlast``. A signature token is never a beat, and the stage at the
       bend loads the flag only with a beat.
   * - ``sequencer``, ``next_bin``
     - the marker state taken for the report state
     - The bin reaches only ``est_tuser``, which is zero on a marker beat
       whatever bin its token holds, and no token is issued in the report
       state.
   * - ``sequencer``, ``projecting``
     - its clear at the end of capture moved to the idle state
     - The flag then stays set into the decode, where it selects only the
       symbol field, which is zero throughout the decode. The pilot pass clears
       it on entry.
   * - bank E clock gate
     - reset inverted in the enable
     - The four macros are clocked whenever the core is out of reset and not
       while it is in reset. A clock with ``ce_in`` low stores nothing, its
       read data is never used, and the macros have no reset. ``make
       ci-gates`` catches it in every run: the gate holds the clock in a core
       reset.
   * - datapath gate
     - reset inverted in the enable
     - The datapath is clocked whenever the core is out of reset. A core
       reset during a response still finds the sequencer busy at edge 3, so
       the gate passes that edge, which loads the datapath's reset values, and
       an idle datapath already holds them. ``make ci-gates`` catches it in
       every run.

Hand-made mutants of the ERRORS clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's change to ``ERRORS`` has its own mutants, as patches to
``rtl/regfile.sv`` in ``mutants/errors_clear``. ``make check-mutants``
(``scripts/hand_mutants``) applies each to a copy of ``rtl/`` and ``tb/``,
builds it with Verilator,
runs ``+test=registers`` and fails unless each one ends in ``BENCH FAIL``,
except those listed with a reason in the folder's ``survivors`` file, which
must pass. The fifteen are one field at a time loading zero on a clear (four),
every field doing so, the byte lanes reversed and rotated, the byte's OR
replaced by an AND, by bit 0 and by bit 7, two fields swapped, the whole
clear kept on field 0 and on field 3, and two wrong ``ID`` values. Only
``every_field`` is listed (Not checked). The check runs in ``make signoff``
and not in CI, where its fifteen builds would take about seven minutes.
