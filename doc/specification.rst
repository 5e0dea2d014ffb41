Manitoba-MUD specification
==========================

Manitoba-MUD is the uplink MU-MIMO HE-LTF channel estimator and user detector
of one 20 MHz slice of an 8x8 Wi-Fi 7 access-point baseband. For each
trigger-based response it captures the 4x HE-LTF of eight antennas into eight
single-port buffers, separates up to four spatial streams by P-matrix decoding
over 1, 2 or 4 LTF symbols, streams the per-stream channel estimates to the
equalizer, and reports per-stream power, noise, timing and residual-CFO sums
with their angles and a presence flag. The baseband carries eight slices, one
for each 20 MHz of a 160 MHz channel.

The block is hardened flat on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as the
level ``mud``, with about 66,000 cells at synthesis and eight fakeram_256x128
macros, in an L-shaped outline around the slice's FFT. Ports, registers and
the report layout are given in the interface manual (``doc/interface.rst``).

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 8
     - antenna lanes of the combiner and multiplier bank (A in the requirements),
       fixed in the RTL
   * - ``EST_CREDITS``
     - 8
     - entries of the estimate output buffer, and so the estimate beats that can be in flight

``LANES`` = 8 decodes one P-matrix row of one tone in one cycle. The value is
set by the structure of the combiner, the multiplier bank and the sequencer,
and ``mud`` has no parameter for it. ``LANES`` = 4 would take two cycles a row.
With a sequencer that issues at that rate, the testbench gives a worst latency
of 2,605 cycles over the runs that the latency bound is measured on, against
1,477 at ``LANES`` = 8, so four lanes miss the bound of 2,400 cycles (run
record of the sizing parameter). Other values do not divide the eight antennas
and gain no cycles.

At ``LANES`` = 8 the synthesized netlist has 65,531 cells (8,737 um2) besides
the macros. A hierarchical synthesis keeps the units apart and so gives about
a tenth more cells, 71,734, which divide as follows.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (hierarchical)
     - Share
   * - multiplier bank
     - 29,167
     - 41%
   * - combiner and lanes
     - 14,764
     - 21%
   * - estimate output
     - 6,673
     - 9%
   * - power accumulators
     - 6,638
     - 9%
   * - register file
     - 3,252
     - 5%
   * - report
     - 3,159
     - 4%
   * - LTF capture and buffers
     - 2,753
     - 4%
   * - sequencer
     - 2,365
     - 3%
   * - CORDIC
     - 1,460
     - 2%
   * - presence
     - 1,007
     - 1%
   * - APB bridge and top level
     - 496
     - 1%

Tones
-----

The 4x HE-LTF of a 20 MHz slice has 256 FFT bins. Tone k (-128 to 127) is at
bin ``k mod 256``. The block uses these sets.

.. list-table::
   :header-rows: 1

   * - Set
     - Tones
     - Count
   * - occupied
     - -122 to -2 and 2 to 122
     - 242
   * - pilot
     - -116, -90, -48, -22, 22, 48, 90, 116
     - 8
   * - data
     - occupied tones that are not pilots
     - 234
   * - timing pairs
     - (k-1, k) with both tones data tones
     - 224

Decode visits the occupied tones in ascending order of k, so bins 134 to 254
come first, then bins 2 to 122.

The 4x HE-LTF sequence is removed here. The LTF sign table holds one bit for
each bin, and c(k) is -1 where the bit of bin(k) is set and +1 elsewhere.
Software loads the table for the slice's position in the 160 MHz channel. Its
reset value is all zeros, for an FFT that has already removed the sequence.

P matrix
--------

Stream u sends row u of P over the LTF symbols on data tones. On pilot tones
every stream sends row 0 (the R matrix of the HE-LTF), so pilot tones do not
separate the streams.

.. list-table::
   :header-rows: 1

   * - N_LTF
     - P (rows u = 0 to N_LTF - 1, columns s)
   * - 1
     - [1]
   * - 2
     - [1 -1], [1 1]
   * - 4
     - [1 -1 1 1], [1 1 -1 1], [1 1 1 -1], [-1 1 1 1]

Rows 0 to N_STS - 1 are the stream rows. When the profile takes noise from the
spare row, row N_STS is decoded as well. It carries no stream, so its output is
noise alone.

Arithmetic
----------

Every operation below is on integers, and the reference model
(``model/mud_model.py``) follows it exactly. ``>>`` is an arithmetic shift
right (a floor division by a power of two). sat16 and sat8 clamp a value to
[-32768, 32767] and [-128, 127]. A complex value has I and Q parts, each handled
alike unless stated.

Captured samples
~~~~~~~~~~~~~~~~

Y[a][s](k) is the 16-bit I and Q of antenna a in symbol s at tone k, as taken
from ``ltf_tdata``. An antenna outside the profile's antenna mask reads as zero
in every operation below.

Estimates
~~~~~~~~~

For row r, antenna a and tone k, with N = N_LTF:

    S = c(k) * sum over s < N of P[r][s] * Y[a][s](k)

    e_r(k)[a] = sat16((S + N/2) >> log2(N))  for N = 2 or 4

    e_r(k)[a] = sat16(S)  for N = 1

S needs 19 bits. The only saturation at N = 1 is of -(-32768), when c(k) = -1.

Operands
~~~~~~~~

The multipliers and squarers take 8-bit operands. For a 16-bit value x and the
profile's operand shift m (0 to 8):

    q(x) = sat8((x + 2^(m-1)) >> m)  for m >= 1

    q(x) = sat8(x)  for m = 0

The shift is chosen by software from the expected input level, so that a
stream's estimates use most of the 8-bit range. One shift serves every stream of
a profile, so it is set from the strongest stream. A pilot tone carries the sum
of the streams, and its operands saturate first.

Power and noise
~~~~~~~~~~~~~~~

For each stream u:

    P_u = sum over data tones k, antennas a of q(e_u(k)[a].I)^2 + q(e_u(k)[a].Q)^2

When the noise source is the spare row, with r = N_STS:

    Z = sum over data tones k, antennas a of q(e_r(k)[a].I)^2 + q(e_r(k)[a].Q)^2

Each term is at most 32,768, so a sum reaches at most 61,341,696 and needs 26
bits. Power and noise accumulators are 32-bit unsigned.

Timing sum
~~~~~~~~~~

For each stream u, with o = q(e_u(k)[a]) and p = q(e_u(k-1)[a]):

    T_u = sum over timing pairs (k-1, k), antennas a of o * conj(p)

    (oI + j oQ)(pI - j pQ) = (oI pI + oQ pQ) + j (oQ pI - oI pQ)

Its angle is the phase step from one tone to the next, which gives the stream's
timing offset together with the mean delay of its channel. A component of one product is at most 32,768 in size, so T_u
stays within 2^26.

Pilot projections
~~~~~~~~~~~~~~~~~

For each pilot tone p and stream u, the signature of the stream is taken from
the next tone, p + 1, which is a data tone where P separates the streams:

    g_u[a] = q(e_u(p+1)[a])

Each LTF symbol of the pilot tone is projected onto it:

    z_u[s] = c(p) * P[0][s] * sum over a of conj(g_u[a]) * q(Y[a][s](p))

with conj(g) y = (gI yI + gQ yQ) + j (gI yQ - gQ yI). P[0][s] undoes the R
matrix, so consecutive projections of one stream carry the same sign. A
component of z needs 20 bits.

Residual CFO sum
~~~~~~~~~~~~~~~~

Each stream's projections are brought to 8 bits by a shift taken from its power
sum. msb(x) is the index of the highest set bit of x, and 0 for x = 0:

    h_u = max(0, msb(P_u) - 13)

    z'_u[s] = sat8((z_u[s] + 2^(h_u-1)) >> h_u)  for h_u >= 1, else sat8(z_u[s])

A projection is about P_u / 234 in size, so the shift leaves it near 32, with
about 11 dB of headroom below saturation. The CFO multiplier then sums
consecutive products over the pilots:

    W_u = sum over pilots p, s = 1 to N_LTF - 1 of z'_u[s] * conj(z'_u[s-1])

With N_LTF = 1 there are no terms and W_u = 0. The angle of W_u is the phase
step over one LTF symbol.

Accumulators
~~~~~~~~~~~~

T_u and W_u are 32-bit signed, P_u and Z 32-bit unsigned. Every accumulator
wraps modulo 2^32. The bounds above keep every sum far inside 32 bits, so no
accumulator can wrap on any input.

Angles
~~~~~~

The CORDIC gives the angle of T_u and of W_u as a 16-bit signed value in units
of pi / 32768. For a 32-bit complex (x, y):

1. If x = y = 0, the angle is 0.
2. n is the smallest shift at which x >> n and y >> n both lie in
   [-8192, 8191]. x0 = x >> n and y0 = y >> n.
3. If x0 < 0 and y0 >= 0, start from (y0, -x0) with z = 16384. If x0 < 0 and
   y0 < 0, start from (-y0, x0) with z = -16384. Otherwise start from
   (x0, y0) with z = 0.
4. For i = 0 to 13, from the old x and y: if y >= 0, then x += y >> i,
   y -= x >> i and z += A[i], else x -= y >> i, y += x >> i and z -= A[i].
5. The angle is z, as a 16-bit two's-complement value.

A[i] = round(atan(2^-i) * 32768 / pi) = 8192, 4836, 2555, 1297, 651, 326, 163,
81, 41, 20, 10, 5, 3, 1. With |x0| and |y0| at most 8192, x and y stay below
19,100 in size, so 16 bits hold them. The input is never shifted up, so a sum
below about 2^9 in size has an angle error above 0.01 rad. Only the sums of an
absent stream are that small.

Presence
~~~~~~~~

The noise value V is Z for a spare-row profile, else the profile's noise
register. With the profile's threshold t (8 bits, in sixteenths):

    present_u = (16 * P_u > V * t)

compared as unsigned 40-bit values.

Response
--------

A response runs in four phases from the profile that ``trig_start`` selects.

Trigger and profile
~~~~~~~~~~~~~~~~~~~

``trig_start`` is sampled at each rising edge of ``clk``. When the block is idle
a cycle with ``trig_start`` high starts a response with the profile numbered by
``trig_profile`` in that cycle. The block copies that profile, its
``PROFILEp_NOISE`` included, and the response uses only the copy. A write to
the profile in the same cycle, or later, applies to later triggers only.

The copy is checked first. A profile is refused when any of these holds:

* N_STS is not 1 to 4, or N_LTF is not 1, 2 or 4;
* N_LTF is less than N_STS;
* the noise source is the spare row and N_LTF is not greater than N_STS;
* the antenna mask is zero;
* the operand shift is greater than 8.

A refused response sends a report with the status "refused", counts an error,
and takes no LTF beat.

While a response is in progress, ``trig_start`` is ignored and counted as a
trigger error. A response is in progress from the edge that samples its
``trig_start`` up to and including the edge at which the later of its last
report beat and its last estimate beat is accepted. A ``trig_start`` sampled
at that edge is a trigger error, and one sampled at the next edge starts the
next response. A refused trigger counts as accepted for the sequence number.

The trigger source may raise ``trig_start`` no earlier than the cycle of the
last LTF beat of every earlier response, an aborted, refused or reset response
included, and must raise it at least two cycles before the new response's
first beat. A beat in the cycle of a ``trig_start`` that starts a response is
dropped. The block cannot tell the beats of two responses apart, because
``ltf_tlast`` marks symbols, not responses.

Capture
~~~~~~~

Outside a capture, and whenever the core is out of reset, ``ltf_tready`` is
high and beats are dropped. During a capture, ``ltf_tready`` is low in the
cycle after each accepted beat, the last beat included, and high in every
other cycle of the capture, so at most one beat is taken every two cycles. A
beat with a framing error, and a beat taken at the edge that samples an abort,
count as accepted beats here.

Symbol s (0 to N_LTF - 1) arrives as 256 beats in bin order. ``ltf_tlast``
must be high on beat 255 and low on every other beat. For s = 0 the writer
writes each bin's word with the other symbol slots zero. For s > 0 it reads the
word in the cycle after the beat and writes the merged word in the next, since
the macros have no write mask. A buffer whose antenna is masked is not written.

A framing error (``ltf_tlast`` on the wrong beat) ends the response with the
status "framing error", counts an error, and returns to dropping. The capture
ends after the last beat of symbol N_LTF - 1, and the beats that follow are
dropped.

Decode
~~~~~~

The decode visits the 242 occupied tones in ascending order. For each tone the
eight buffers are read once into a 1,024-bit staging register, and the
combiner decodes one row per cycle: the N_STS stream rows, then the spare row
when the profile takes noise from it. Each stream row leaves as one estimate
beat, and the spare row feeds only the noise sum. Every decoded row is rounded
to operands, which drive the squarers and, for stream rows, the timing
multipliers with the previous tone's operands of the same stream.

An estimate beat is issued only while the estimate output has a free entry
that no beat in flight has claimed. ``est_tready`` therefore stalls the decode
at its first stage, and a beat once issued is never held inside the pipeline.
A tone's read is issued with its first row, so the staging register never
waits on a read that has become invalid.

Pilot pass
~~~~~~~~~~

For each pilot tone p in ascending order, tone p + 1 is read and its N_STS
stream rows are decoded into the signature registers. Tone p is then read, and
for each stream u and symbol s the multiplier bank forms z_u[s], one
projection a cycle. The normalizing shift and the CFO multiplier follow in the
pipeline. The pass takes 8 * (N_STS + N_STS * N_LTF) cycles.

Report
~~~~~~

After the pilot pass the CORDIC takes the angles of T_u and W_u for each
stream, the presence test compares each P_u with V, and the report leaves on
``rpt_``. The report of a response that ended early is its header beat alone.

Estimate stream
~~~~~~~~~~~~~~~

Beats leave in decode order, tone by tone and stream by stream within a tone.
``est_tuser`` holds the stream in bits 9:8 and the bin in bits 7:0.
``est_tlast`` marks the last stream of tone 122. Estimates at pilot tones are
sent like the others, but since the streams send the R matrix there, row 0
holds the sum of the streams' channels and the other rows hold only noise and
CFO leakage.

Abort
~~~~~

``trig_abort`` is sampled at each rising edge of ``clk`` and acts while a
response is in progress, its status is still OK, and its report has not begun.
An abort sampled at the edge that raises ``rpt_valid`` for the header, or
later, is ignored. An abort is also ignored in the cycle of an accepted
``trig_start`` and in a response already ended as refused or by a framing
error. An abort sampled at the edge that takes a beat with a framing
error ends the response as aborted.

An abort stops the capture (beats are dropped from then on), stops issuing
decode and pilot work, and lets the work in flight drain. When the response
has issued an estimate beat but not the one with ``est_tlast``, one more beat
ends the packet: all data zero, ``est_tuser`` zero and ``est_tlast`` high. Bin
0 is never an occupied tone, so it marks an aborted packet. The report is its
header beat with the status "aborted". A beat held on ``est_`` or ``rpt_`` stays
valid until it is accepted, as AXI4-Stream requires.

Cycle count
-----------

With ``est_tready`` and ``rpt_ready`` held high, a response at ``LANES`` = 8
takes these cycles after its last LTF beat.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles, four streams over four symbols
     - Formula
   * - last merge write
     - 2
     - 2
   * - decode
     - 968
     - 242 (N_STS + spare)
   * - pilot pass
     - 160
     - 8 (N_STS + N_STS N_LTF)
   * - pipeline drain
     - about 20
     -
   * - angles
     - about 290
     - 2 N_STS (n + 32), with n the normalizing shift
   * - report
     - 13
     - 1 + 3 N_STS

This is about 1,470 cycles. Each CORDIC iteration takes two cycles, so that a
cycle holds either the shifts or the 16-bit add. The bound is 2,400 cycles from the cycle in which
the last LTF beat is accepted to the cycle in which the later of the last
estimate beat and the last report beat is accepted. The testbench prints the
worst value of each run that has no back-pressure as ``FIGURE latency_cycles``.

Resets
------

``rst_n`` resets the core (everything on ``clk``) and ``presetn`` the APB
bridge (everything on ``pclk``). Both are asynchronous at the pins, and each
passes a two-stage synchronizer in its own domain. Every register that needs a
reset has a synchronous one, and every clock gate opens while its domain is in
reset.

Core reset
~~~~~~~~~~

Edges are rising edges of ``clk``. Let edge 0 be the first at which ``rst_n``
is sampled low. The core is in reset from edge 2: in the cycle after edge 2,
``ltf_tready``, ``est_tvalid`` and ``rpt_valid`` are low, and at edge 3 every
core register takes its reset value. Let edge 0 be the first at which ``rst_n``
is sampled high again. The synchronizer releases at edge 1, and the core stays
in reset for 32 more cycles. In the cycle after edge 33 the core is out of
reset, ``ltf_tready`` is high, and a ``trig_start`` sampled at edge 34 starts a
response. An ``rst_n`` pulse of any length that reaches edge 0 therefore holds
the core in reset for at least 32 cycles, more than three ``pclk`` periods.

A core reset alone stops capture, decode and report, returns every output to
idle, clears the counters and status, and returns the profiles and the LTF sign
table to their reset values. A beat held on ``est_`` or ``rpt_`` is withdrawn.
An APB access that meets a core reset ends as the interface manual's Requests
that meet section gives. The bridge sees the end of the core reset through its own
synchronizer, and an access whose setup phase is sampled at the fourth rising
edge of ``pclk`` after ``clk`` edge 33, or later, is served.

APB reset
~~~~~~~~~

Edges are rising edges of ``pclk``. Let edge 0 be the first at which
``presetn`` is sampled low. The bridge is in reset from edge 1: in the cycle
after edge 1, ``apb_ready`` and ``apb_slverr`` are low, and at edge 2 every
bridge register takes its reset value, except the request and the held fields
of the register crossing. Let edge 0 be the first at which
``presetn`` is sampled high again. In the cycle after edge 1 the bridge is out
of reset, and an access whose setup phase is sampled at edge 2 is served.

An APB reset alone ends any access in flight and leaves the registers, the
counters and any response in progress unchanged, except that a write in
flight may or may not take effect. It never takes effect in part. The
register file still answers a request that the bridge raised for the ended
access, and the next request waits until that handshake is over, so the first
access after the reset can take more wait states (interface manual, APB). The
request has no APB reset, so both resets are applied at power-up.

Register crossing
~~~~~~~~~~~~~~~~~

An APB access is a four-phase handshake between the domains. The bridge holds
the address, write data and direction and raises a request level, which
reaches ``clk`` through a two-stage synchronizer. The register file performs
the access once, raises an acknowledge level with the read data held, and
lowers it when the request falls. The acknowledge returns through a two-stage
synchronizer. The held fields are qualified by the request and the
acknowledge, and the held read data has no reset.

After its own reset the register file performs no request until it has seen
the request low, so an access that the bridge has already ended cannot take
effect later. It still acknowledges such a request, with the read data of an
earlier access. The bridge keeps a synchronized copy of the stretched core
reset. It ends an access at once with ``apb_slverr`` when it sees that copy
high at the setup phase, or at any time after raising the request, and lowers
the request whenever it sees that copy high. Otherwise the request falls only
at the edge at which the acknowledge is seen, in an APB reset too, and the
held fields keep their values while it is up. The bridge raises the request
at the edge that samples the setup phase, or, while the request of an earlier
access is up or its acknowledge is still seen, at the first edge at which
neither holds.

Clocking and power
------------------

``clk`` (1.000 ns) clocks everything but the APB bridge, which is the only
logic on ``pclk`` (8.000 ns). The two are asynchronous. Each crossing is timed
with a maximum delay of 1.0 ns and no hold check.

Clock gates are placed at two levels, each a kit ICG behind ``clock_gate``.

.. list-table::
   :header-rows: 1

   * - Level
     - Gate
     - Enabled
   * - branch
     - macro bank N (antennas 0 to 3) with its macros
     - from an accepted ``trig_start`` to the end of the response
   * - branch
     - macro bank E (antennas 4 to 7) with its macros
     - as bank N
   * - branch
     - datapath of the lower west arm
     - from an accepted ``trig_start`` until the last report beat and the last
       estimate beat have been accepted
   * - leaf
     - staging slots, one for each antenna and symbol (32)
     - in the cycle a tone is loaded, for antennas in the mask and symbols
       below N_LTF, from a flop of its own decoded a cycle ahead
   * - leaf
     - lanes, multiplier operands and previous-tone store of each antenna
     - while a row of an unmasked antenna is in that stage
   * - leaf
     - accumulators of each stream, noise, signatures, CORDIC, estimate stages,
       capture input register, profiles, report, counters
     - on their own events

A masked antenna, a stream beyond N_STS and a symbol slot beyond N_LTF are not
clocked during a response, and their datapath inputs are held or forced to
zero. The multiplier operand gates and the stream sum gates pass one edge at
the start of decode, which clears their registers, and none after it. The
synthesized netlist must have at most 200 flops outside every gate.

Power is checked on three runs of the testbench. The workload runs back-to-back
responses of four streams over four symbols, with LTF beats every two cycles
and each trigger at the end of the previous response. The idle run keeps both
clocks running with no trigger for as long. The two-stream run sends two streams
over two symbols at the workload's response period. Standard-cell power (total
less macros) at TT in idle must be at most 15%, and in the two-stream run at
most 65%, of the workload's.

Scan
----

The block has eight scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``,
balanced within a few flops. Flops become SDFH cells, which have only QN, so
the chains invert. Chains 0 to 6 hold ``clk`` flops. Chain 7 holds ``clk``
flops and then the ``pclk`` flops behind a lockup latch. Clock gates take
``scan_en`` on their test enable. No chain ends on the first stage of a
synchronizer.

The chains are stitched at placement with the flops of each clock gate kept
together, and ordered again once the clock tree stands. Within a chain the
flops are taken gate by gate in falling order of clock arrival, and inside a
gate leaf by leaf, so that a scan link joins two flops of one leaf or of one
gate, or runs from a later clock to an earlier one. A link between two
flops of one gate needs no hold delay cell, because both clocks share the
path down to the gate. Each chain starts and ends on flops within 30 ps of
the mean ``clk`` arrival at SS, since ``scan_in`` and ``scan_out`` are timed
as ports. Where a chain steps from its earliest gate up to its latest, a
lockup latch (DLLx1, open while the launching clock is low) takes the step,
so a ``clk`` part holds at most one such latch besides chain 7's lockup
latch between the clocks. The latches add no shift cycle. ``ce_in`` of every macro is low while ``scan_en`` is
high. In shift mode both clocks run at 10 ns from one tester clock and are
timed together.

Floorplan
---------

The outline is a bounding box W x H from which the FFT's notch, W/2 x H/2, is
taken at the northeast corner. The notch holds no row, cell, wire, power
shape or fill.

The plan's first estimate was 5,000 um2 of cells at synthesis. The first
synthesis of the full design gave 8,540 um2 (68,679 cells), which with 11,236
um2 of macros (eight of 16.72 x 84 um) at 52% utilization asks for an L of
38,031 um2. Bank N fixes the width of the west arm at 110.16 um, so the box is
220.32 x 230.58 um with a 110.16 x 115.29 um notch, and the L is 38,100 um2
(``doc/floorplan.rst``).

Bank N (antennas 0 to 3) stands at the top of the west arm against the north
edge, and bank E (antennas 4 to 7) at the bottom of the southeast arm against
the south edge. Each bank is two back-to-back pairs, mirrored so that the pin
edges of a pair face a shared channel of 20.4 um. The channel holds the
input registers, merges, staging slots and lanes of its two antennas with the
hold buffers of both macros. Multipliers, operand rounding, squarers and
previous-tone stores sit outside, below the channel mouths for bank N and in
the lower west arm beside the bend for bank E. The 1,024-bit staging path so
never crosses the bend, and only estimates, operands and partial sums leave a
channel.

The power grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps
that carry the block's power pins. M6 and M8 both run east to west on ASAP7,
so narrow M7 straps join them. A macro grid joins the macros' M4 pins.
Signals use M1 to M7.

LTF pins stand on the notch's inner edges, antennas 0 to 3 on its west edge and
4 to 7 on its south edge, with the handshake at the inner corner. Estimate pins
stand on the west edge, and report, sideband, APB, scan, clock and reset pins
on the south edge.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Consequence
   * - LTF pin to input register
     - 350 ps input delay
     - input registers within about 90 um of the notch edge
   * - estimate register to pin
     - 500 ps output delay
     - last stage at the west edge
   * - report and sideband
     - 550 ps and 450 ps
     - registers at the south edge
   * - APB
     - 4 ns each way at 8 ns
     -
   * - SRAM read
     - 218 ps clock to output plus 10% derate plus the channel wire
     - staging register in the channel
   * - crossings
     - 1.0 ns maximum delay
     -

Setup uncertainty is 30 ps on ``clk`` and 240 ps on ``pclk``, hold uncertainty
10 ps, and on-chip variation 5% early and late on cells and nets. The macros
have only a typical timing view, so they take a 10% derate at every corner.
