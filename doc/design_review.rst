Design review
=============

The plan was reviewed against the requirements before design work began, and a
second set of cases was raised later from the plan and the requirements alone.
Each finding that held is listed with its fix and the test or run that covers
it. Bench runs are named by their plusargs (``doc/verification.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two streams over two symbols, stream 0 alone, no CFO: the projections
       alternate in sign and the CFO sum reads 180 degrees.
     - high
     - Each projection is multiplied by the P-matrix sign of its symbol before
       consecutive projections are multiplied. Since the pilot tones carry
       the R matrix (second review, case 1), the sign is P[0][s].
     - model tests of a known CFO at N_LTF = 2 and 4 for every stream row;
       bench run ``test=cfo``
   * - R2
     - A decode stall in the cycle after a read leaves the macro output
       unknown when the stall ends, so a tone is skipped or loaded as X.
     - high
     - Stalls act only where a row is issued, through estimate credits, and a
       tone's read goes with its first row, so no read is ever left waiting.
     - bench run ``test=backpressure`` (est_tready toggling and held low at
       every N_STS and row phase)
   * - R3
     - Registers behind a closed clock gate miss the synchronous reset, so a
       profile or a held est_tvalid survives a core reset.
     - high
     - Every clock gate ORs its domain's reset into its enable.
     - bench run ``test=core_reset``; gate-level runs from random starts
   * - R4
     - A core reset of 3 to 5 cycles between request and acknowledge
       deadlocks the APB handshake, or returns cleared read data as OKAY.
     - high
     - The core reset is stretched to 32 cycles, the bridge ends the access
       with an error when it sees the reset, and the held read data has no
       reset.
     - bench run ``test=core_reset`` (pulses of one to five cycles at every
       access phase)
   * - R5
     - A reset, abort or refused trigger in mid-capture shifts every later
       response by the beats left over.
     - high
     - Beats are dropped outside a capture, a capture starts only after its
       trigger and checks ``ltf_tlast`` on bin 255.
     - bench runs ``test=core_reset`` and ``test=abort``
   * - R6
     - The stock abstract obstructs the whole bounding box, so the FFT shorts
       against the block at the top.
     - high
     - The hand-off LEF is written by the project's own script with
       obstructions over the L alone.
     - floorplan check in CI, shown to fail on a cell moved into the notch
   * - R7
     - Channels between macro pairs would be over-full with the multipliers in
       them.
     - high
     - Channels hold only input registers, merges, staging and lanes, with
       soft blockages at their mouths.
     - placement record: density of each channel and the global-route
       overflow
   * - R8
     - About 500 free-running flops put idle power near 20% of full load.
     - high
     - Two-level gating, with the report, skid buffers and counters gated on
       their own events and at most 200 flops outside any gate.
     - power-ratio script and the count of ungated flops
   * - R9
     - CFO multiplier operands had no rounding rule, so a weak stream becomes
       an operand of 0 or 1.
     - medium
     - Each stream's projections are shifted by an amount from the leading
       one of its power sum, then rounded to 8 bits.
     - model tests with streams 10 and 20 dB apart; bench run ``test=cfo``
   * - R10
     - A spare-row noise source was accepted where no spare row exists.
     - medium
     - Such a profile is refused at the trigger.
     - bench run ``test=abort`` (every pair of N_STS and N_LTF without a spare
       row)
   * - R11
     - Reset entry and exit at the ports were undefined.
     - medium
     - The specification gives the edges (Resets) and what each port does.
     - bench runs ``test=core_reset`` and ``test=apb_reset`` (first-cycle
       accesses at those edges)
   * - R12
     - The locked cell limit is twice the planned size.
     - low
     - No change. The figure is a ceiling. LANES is fixed at 8 in the RTL, and
       the planned size is the measured one, 65,531 cells at synthesis.
     - run record of the sizing parameter (four lanes miss the latency bound)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Pilot tones carry the R matrix, so decoding row u there gives no
       signature for u > 0, and correlated streams read a false CFO.
     - high
     - Each stream's signature is decoded at the tone after the pilot, and
       every projection is multiplied by P[0][s].
     - model test of h0^H h1 = 0.3j with no CFO; bench run ``test=cfo``
   * - 2
     - Nothing removed the HE-LTF sequence, so estimates carried its signs and
       the timing sum cancelled.
     - high
     - The LTF sign table folds c(k) into the decode. Its reset value suits an
       FFT that has already removed the sequence.
     - model test of a flat channel under a random sign table; bench run
       ``test=cfo``
   * - 3
     - After an abort, the old response's remaining symbols are captured as
       the next response.
     - high
     - The interface requires the next trigger after the last LTF beat of
       every earlier response.
     - bench run ``test=abort`` (aborts at symbol boundaries with the
       remaining beats sent)
   * - 4
     - The branch clock gate could close while estimates still wait for
       ``est_tready``.
     - high
     - The branch gate stays open until the report and the estimate packet
       have both ended.
     - bench run ``test=backpressure`` (est_tready low for over 400 cycles
       after decode)
   * - 5
     - A profile write during a response could change or hang it.
     - medium
     - The profile is copied at the trigger, and only the copy is used.
     - bench run ``test=registers``
   * - 6
     - An abort during decode left the estimate packet without an end.
     - medium
     - A zero beat with bin 0 and ``est_tlast`` ends the packet, and the
       report says "aborted".
     - bench run ``test=abort``

Error field clears
------------------

Release 1.1 lets a write to ``ERRORS`` clear only the fields whose bytes of the
write data are not zero (interface manual, Register map). The change opens
these cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A write of zero clears every field, as in release 1.0, and the counts
       gathered since the firmware's read are lost.
     - high
     - Each field has its own clear, enabled by the OR of its byte of the
       write data, so a write of zero clears nothing.
     - release 1.1 bench run ``test=registers``, error field part (a write of zero with every field
       nonzero, and one during 120 cycles of trigger errors)
   * - E2
     - A write clears one field in the cycle in which that field's event and
       another field's event both occur. The cleared field could lose its
       event, or the other field could miss its count.
     - medium
     - A cleared field loads the event of that cycle and reads 1. A field
       that is not cleared adds its event as usual.
     - release 1.1 bench run ``test=registers``, error field part (the end of a refused response and a
       trigger error at the header's edge, swept a cycle at a time across a
       write that clears the trigger errors and across one that clears the
       refused count), and the two-field sweep, in which one write clears
       the trigger errors and the framing, refused or abort count. The end
       of a response is counted one edge after the last trigger error, so
       the two cleared fields are compared one step apart, and a field that
       drops the event of its own cycle fails. A copy in which every field
       drops it is not told from a clear one cycle later (Manitoba-MUD
       verification, Not checked).
   * - E3
     - A byte with only its top bit set (0x80) clears nothing when the clear
       tests bit 0 or the whole byte.
     - medium
     - The clear of field k is the OR of all eight bits of
       ``apb_wdata[8k+7:8k]``.
     - release 1.1 bench run ``test=registers``, error field part (0x80 and 0x01 in each byte alone,
       then 0x00FF0000, 0x01000100, 0x00420024, 0xFF0000FF, 0x10204080 and
       0xFFFFFFFF, with every field nonzero before each write)
   * - E4
     - A write during a core reset, or in the first cycle after ``rst_n``
       rises, is performed late and clears counts made after the reset.
     - low
     - No change. Such an access ends with ``apb_slverr``, and the register
       file ignores a request until it has seen it low after its reset.
     - release 1.1 bench run ``test=registers``, error field part (both writes end with ``apb_slverr``.
       The first served write, at the fourth ``pclk`` edge after release edge
       33, clears the trigger errors counted from edge 35, and the count
       after it is exact.)
   * - E5
     - An APB reset in the cycle of a clear leaves part of the write in
       effect, with some selected fields cleared and others not.
     - low
     - No change. The held write data is qualified by the request, so the
       register file performs the write whole or not at all, and the APB
       reset leaves the counters unchanged.
     - release 1.1 bench run ``test=registers``, error field part (``presetn`` falling at each of 12
       ``pclk`` edges from four before a write of 0x00018000. Both selected
       fields are cleared or neither, and both outcomes occur.)

Register crossing and STATUS
----------------------------

An APB reset that ends an access in flight, and a trigger in the cycle of a
``STATUS`` read, opened these cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - An APB reset drops the request of an access that the register file is
       still performing. The next access raises its request while the old
       acknowledge is on its way, completes on it, and returns the old
       access's data (at a ``pclk`` of 1.842 ns), or reports a write done
       before it is performed.
     - high
     - The request falls only on its acknowledge or in a core reset, the held
       fields load only with a new request, and a new request waits until the
       old one has fallen and its acknowledge is no longer seen. The first
       access after such a reset takes up to 7 wait states at 8 ns
       (interface manual, APB).
     - bench run ``test=apb_reset``, accesses after an abandoned one at 8 ns
       and 1.842 ns, wait states by the monitor's request model
   * - P2
     - ``apb_rdata`` takes the held read data at edge 2 of an APB reset that
       cut an access whose acknowledge was seen, and keeps it until the next
       access ends.
     - medium
     - The bridge takes read data only out of its reset.
     - bench monitor (``apb_rdata`` zero from edge 2 of every APB reset), run
       ``test=apb_reset``
   * - P3
     - ``STATUS`` read between the edge that samples ``trig_start`` and the
       next shows the new profile with busy 0 and phase 0.
     - medium
     - The profile field of ``STATUS`` loads with the state, at the edge that
       accepts the trigger, so bits 6:0 change together.
     - bench run ``test=registers``, ``STATUS`` read swept across a trigger
   * - P4
     - With P1's fix, a request left up by an APB reset stays up through a
       core reset that the bridge does not see (``pclk`` stopped). The
       register file, freshly reset, waits to see the request low, and every
       later access waits for good.
     - medium
     - The register file acknowledges every request it sees, and performs
       only one that it has seen low since its reset.
     - not exercised: the bench never stops ``pclk`` (verification plan,
       Not checked)

Area and power recovery
-----------------------

Release 1.2 orders the scan chains by clock gate and arrival, gives the
links inside one gate a smaller hold margin, and builds the leaves of the
clock tree from smaller buffers (run record "Release 1.2, first attempt").
The plan's review raised these cases.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - A shorter clock tree leaves the top balanced to release 1.1's mean
       insertion, so every input arrives later than its budget. Release
       1.1's worst setup path is such an input at +9.0 ps.
     - high
     - The new mean insertion at SS and FF is stated in the integration
       notes and the release notes as a change to the top's clock balance,
       and the top timing trial balances the top to it.
     - ``make handoff``, top timing trial, with the top balanced to the
       release's own means
   * - R14
     - Chains stitched only after the clock tree leave CI's floorplan check
       with empty chains, and a latch outside chain 7 fails its latch rule.
     - high
     - The chains are stitched at placement, grouped by clock gate, and only
       ordered again after the tree, where a lockup latch may be added. The
       floorplan check allows one such latch in a ``clk`` part and runs on
       the placed and the tree databases.
     - ``scripts/check_floorplan.py`` in ``make ci-flow`` (placed database)
       and at the tree stage (``reports/4_cts_floorplan.txt``)
   * - R15
     - A chain ordered from late to early arrival ends on its earliest leaf,
       so ``scan_out`` is clocked up to 120 ps early against the 30 ps
       port-register window.
     - high
     - Each chain starts on the gate whose latest leaf lies nearest the mean
       arrival and ends on the gate whose earliest leaf does. The step from
       the earliest gate up to the latest goes through a lockup latch.
     - ``scripts/port_clocks`` on the final database (``make
       check-ports``), ``scripts/tree_report`` at the tree stage
   * - G1
     - A reordered link between two gates misses hold at FF in shift mode.
     - high
     - Links between gates keep the 15 ps margin at the tree stage and 10 ps
       at global route. Shift mode is timed by sign-off with the hold-only
       exceptions of release 1.0.
     - sign-off ``slack``, both modes at SS, TT and FF
   * - G2
     - A lockup latch is missing where a chain steps up between gates, or
       one too many stands in a chain.
     - medium
     - The tree stage adds exactly one latch where a chain steps from its
       earliest gate to its latest. A missing one shows as a hold miss on
       that link, one too many fails the floorplan check's latch rule.
     - sign-off ``slack`` at FF; ``scripts/check_floorplan.py`` at the tree
       stage
   * - G3
     - A new chain length or order changes what the scan shift simulation
       expects, or a latch adds a shift cycle.
     - medium
     - The simulation reads the chains from the netlist and flushes each
       with random data, with ``pclk`` a quarter period late in one run.
     - ``make check-scan`` on the final netlist
   * - G4
     - A port register's clock moves with the new tree beyond the 30 ps
       check.
     - medium
     - The gates of port registers go to their best tap once the tree is
       otherwise final. Then a gate whose worst port register lies over
       20 ps off the mean at either corner, early at one, gets a trim
       buffer, and a leaf whose port registers lie over 18 ps late at SS
       becomes a BUFx12f, each only where the worst register comes nearer
       (third attempt). The post-route stage swaps the clock buffer of a
       late port register to a faster threshold.
     - ``make check-ports``; sign-off ``clocks`` (port skew)
   * - G5
     - Full-load standard-cell power falls while the idle and two-stream
       power stays, so their ratios rise past 15% and 65%.
     - medium
     - No fix needed unless it happens. The clock tree and the delay cells,
       which run in every mode, are what falls most.
     - ``make check-power``
   * - G6
     - The hold ECO's local route leaves a marker between a new wire and a
       held one.
     - medium
     - The post-route stage routes only the nets that it touches and checks
       them against the routed database with the router's rule check.
     - the post-route stage's own check; sign-off ``routing`` and ``drc``
   * - G7
     - A small chain stage changes the delay of its chain, so that gates on
       its taps drift off the mean after the passes have judged them.
     - medium
     - Only stages that drive nothing but the next stage become BUFx6f, once
       the loads stand, before the port-gate steps. On the second attempt's
       tree this moved register offsets by -2.1 to +4.4 ps; a BUFx4f (up to
       25 ps) and every stage a BUFx6f (up to 29 ps) were refused.
     - ``scripts/tree_report`` at the tree stage (spread, port registers);
       ``make check-ports``; sign-off ``slack``
   * - G8
     - Many free flops on one tap drive long wires, and the last clock pin
       goes over the 60 ps slew limit (0.03 ps over at TT in the first
       attempt).
     - medium
     - The free flops get leaf buffers of their own, one for each group
       within 25 um, moved by the passes like gates.
     - sign-off ``clocks`` (slew at every corner)
   * - G9
     - A hold repair stops with RSZ-3009 (no loads specified): the first run
       of the third attempt's tree stage stopped so in its second pass, on a
       driver whose net holds a link inside one gate (dont_touch in that
       pass), not on a latch.
     - medium
     - Not mended at its cause, which is not known. The lockup latches are
       freed from dont_touch during every hold repair, with the other latch
       cells barred, and the same stage then ran to its end; the stop may
       come back on another tree.
     - the tree, global-route and post-route stages run to their end;
       ``make check-scan`` (the latches stay DLLx1); open in the README
   * - G10
     - The tree stage's passes judge slew only at SS and FF, and sign-off
       judges clock-pin slew at TT. A register on a long trunk net, or a
       leaf with a long wire, can pass 60 ps at its clock pin at TT after
       routing.
     - high
     - A stage between the route and the post-route stage times the routed
       database at TT alone. A leaf whose register pins pass 57 ps gets the
       first stronger buffer that brings them under it, and where none does,
       each register over the limit gets a BUFx4f of its own beside it,
       which the post-route stage puts in and routes.
     - ``reports/5_2_typical_slew.txt`` of each build; sign-off ``clocks``
