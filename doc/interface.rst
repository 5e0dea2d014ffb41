Manitoba-MUD interface
======================

This manual gives what is seen at the ports and registers of ``mud``. The
behaviour behind it is in the specification (``doc/specification.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 1.000 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 8.000 ns
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``ltf_tvalid``
     - in
     - 1
     - clk
     - notch, inner corner
     - LTF beat valid
   * - ``ltf_tready``
     - out
     - 1
     - clk
     - notch, inner corner
     - LTF beat taken
   * - ``ltf_tdata``
     - in
     - 256
     - clk
     - notch west (antennas 0 to 3), notch south (4 to 7)
     - bits 32a+15:32a antenna a's I, bits 32a+31:32a+16 its Q, signed
   * - ``ltf_tlast``
     - in
     - 1
     - clk
     - notch, inner corner
     - last bin (255) of a symbol
   * - ``est_tvalid``
     - out
     - 1
     - clk
     - west
     - estimate beat valid
   * - ``est_tready``
     - in
     - 1
     - clk
     - west
     - estimate beat taken
   * - ``est_tdata``
     - out
     - 256
     - clk
     - west
     - one stream at one tone, eight antennas, layout as ``ltf_tdata``
   * - ``est_tlast``
     - out
     - 1
     - clk
     - west
     - last beat of a response's estimates
   * - ``est_tuser``
     - out
     - 10
     - clk
     - west
     - bits 9:8 stream, bits 7:0 bin
   * - ``rpt_valid``
     - out
     - 1
     - clk
     - south
     - report beat valid
   * - ``rpt_ready``
     - in
     - 1
     - clk
     - south
     - report beat taken
   * - ``rpt_data``
     - out
     - 64
     - clk
     - south
     - report beat
   * - ``rpt_last``
     - out
     - 1
     - clk
     - south
     - last beat of a report
   * - ``trig_start``
     - in
     - 1
     - clk
     - south
     - start a response
   * - ``trig_profile``
     - in
     - 3
     - clk
     - south
     - profile of the response, sampled with ``trig_start``
   * - ``trig_abort``
     - in
     - 1
     - clk
     - south
     - abort the response in progress
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - south
     - byte address
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - south
     - APB control
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - south
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - south
     - read data
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - south
     - end of the access phase
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - south
     - access failed, valid with ``apb_ready``
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, low in function
   * - ``scan_in``
     - in
     - 8
     -
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - south
     - chain outputs, low in the RTL

The three streams are AXI4-Stream. A beat moves at a rising edge of ``clk`` at
which valid and ready are both high, and a valid beat stays unchanged until it
moves. APB is AMBA APB with wait states (``apb_ready``) and errors
(``apb_slverr``). ``scan_en``, ``scan_in`` and ``scan_out`` are used only in
scan test, and ``scan_en`` is held low in function.

Trigger sideband
----------------

Each input is sampled at every rising edge of ``clk``. ``trig_start`` high in
one cycle starts one response. Rules for the source:

* ``trig_start`` comes at least two cycles before the response's first LTF
  beat;
* it comes no earlier than the cycle of the last LTF beat of every earlier
  response, whether that response ended, was aborted, refused, or cut by a
  core reset;
* ``trig_profile`` is valid in the cycle of ``trig_start``.

A beat in the cycle of a ``trig_start`` that starts a response is dropped.

APB
---

The bridge samples the APB inputs at rising edges of ``pclk``. An access
starts in the cycle in which its setup phase is sampled (``apb_sel`` high,
``apb_enable`` low) and ends at the edge at which ``apb_ready`` is sampled
high. Every access is performed by the register file on ``clk``, through the
handshake of the specification's Register crossing section, so its wait states
follow from the two clock periods. The register file answers three ``clk``
edges after the request, and the bridge sees the acknowledge two ``pclk``
edges after that. While the ``pclk`` period is more than three ``clk``
periods, as at 8 ns and 1 ns, the answer always lies within one ``pclk``
cycle, and the wait states are exact:

.. list-table::
   :header-rows: 1

   * - Access, read or write
     - Wait states
   * - setup phase sampled two or more edges after the edge that ended the
       previous access
     - 3
   * - setup phase sampled at the edge after the one that ended the previous
       access
     - 4, because the acknowledge of the previous access is still seen
   * - first access after an APB reset that ended an access with its request
       up, setup phase sampled k edges after the edge that raised that
       request (k = 2 to 5)
     - 9 - k, because the ended access's handshake runs to its end first;
       from k = 6 the rows above apply

An access to an unmapped or unaligned address takes the same wait states and
ends with ``apb_slverr``. With a shorter ``pclk`` period, an access takes two
wait states more than the number of ``pclk`` edges from its setup phase to the
first edge after its own acknowledge rises, and the count may vary by one with the
phase of the clocks. A core reset and an APB reset end an access early, as
given in the specification's Resets section.

``apb_rdata`` is a register of the bridge. It changes only at the edge that
raises ``apb_ready``, so that it is valid in the cycle in which ``apb_ready``
is high, and in an APB reset. It then holds its value until the next access
ends, whatever ``apb_sel``, ``apb_enable``, ``apb_addr`` and ``apb_write`` do
in between.

.. list-table::
   :header-rows: 1

   * - Last event
     - ``apb_rdata`` until the next access ends
   * - read without ``apb_slverr``
     - the register's value
   * - access with ``apb_slverr``
     - zero
   * - write without ``apb_slverr``
     - not defined, but held
   * - APB reset
     - zero

``pclk`` may run at any period from 1.8 ns to 10.0 ns. The block is timed at
8.000 ns only (specification, Clocking and power). At SS its APB inputs take
up to 0.61 ns from the pin to a register and its outputs up to 0.42 ns from
the ``pclk`` pin, besides 240 ps of uncertainty (run record "Release 1.2
with the mended register crossing"), so the budgets at a shorter period must
leave that much. Above 10.0 ns the bridge may miss a core reset, which lasts
32 ``clk`` cycles and must span three ``pclk`` periods. ``pclk`` may stop
while no APB access is in flight, because the core does not need it.

Register map
------------

Addresses are byte addresses on ``apb_addr``. Every register is 32 bits wide. An
access to an address that is not listed, or whose bits 1:0 are not zero,
completes with ``apb_slverr``, returns zero and has no effect. A write to a
read-only register other than the counters is ignored and completes without
error. Reserved bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - read
     - 0x4D554402
     - block identity and version
   * - 0x004
     - ``STATUS``
     - read
     - 0
     - bit 0 busy, bits 2:1 phase (0 idle, 1 capture, 2 decode and pilot
       pass, 3 angles and report), bits 6:4 profile of the current or last
       response, bits 11:8 status and bits 23:16 sequence number of the last
       response that ended. Bits 6:0 change together, first at the ``clk``
       edge after the one that samples the response's ``trig_start``. A
       response that ended early (refused, framing error or aborted) shows
       phase 2 or 3 until its header is accepted.
   * - 0x008
     - ``RESPONSES``
     - read, write clears
     - 0
     - bits 15:0 responses that ended with status OK, wrapping
   * - 0x00C
     - ``ERRORS``
     - read, write clears by field
     - 0
     - bits 7:0 framing errors, 15:8 refused profiles, 23:16 trigger errors
       (``trig_start`` while busy), 31:24 aborts; each wraps
   * - 0x020 + 4w
     - ``LTF_SIGN``\ w, w = 0 to 7
     - read, write
     - 0
     - bit j is the HE-LTF sign of bin 32w + j (1 for -1)
   * - 0x100 + 8p
     - ``PROFILE``\ p\ ``_CFG``, p = 0 to 7
     - read, write
     - 0x1040FF11
     - see below
   * - 0x104 + 8p
     - ``PROFILE``\ p\ ``_NOISE``
     - read, write
     - 0
     - noise value V for a profile whose noise source is the register

.. list-table:: ``PROFILE_CFG`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 2:0
     - N_STS
     - 1
     - streams, 1 to 4
   * - 6:4
     - N_LTF
     - 1
     - LTF symbols, 1, 2 or 4
   * - 15:8
     - antenna mask
     - 0xFF
     - bit a enables antenna a
   * - 16
     - noise source
     - 0
     - 0 the noise register, 1 the spare P-matrix row
   * - 23:20
     - operand shift
     - 4
     - m of the operand rounding, 0 to 8
   * - 31:24
     - threshold
     - 16
     - t of the presence test, in sixteenths

A write to ``RESPONSES`` clears it, whatever the write data. A write to
``ERRORS`` clears field k (bits 8k+7:8k) when ``apb_wdata[8k+7:8k]`` is not
zero, and a field whose byte of the write data is zero keeps counting. A write
of zero therefore clears nothing, and 0x00FF0000 clears only the trigger
errors. This lets firmware clear each field after it has logged it without
losing the events counted since its read. In release 1.0, a write to
``ERRORS`` cleared all four fields whatever the write data.

When a counted event falls in the cycle of the clear, a cleared counter reads 1
afterwards, and a field that the write does not clear counts the event as
usual. A trigger error is counted at the ``clk`` edge after the one that
samples its ``trig_start``, and the end of a response (OK, refused, framing
error or aborted) at the second ``clk`` edge after the edge at which the
response ends.

Report
------

A report is the header beat, followed for an OK response by three beats for
each stream u = 0 to N_STS - 1. ``rpt_last`` marks the last beat.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - status: 0 OK, 1 aborted, 2 refused, 3 framing error
   * - 6:4
     - profile
   * - 10:8
     - N_STS field of the profile, as written
   * - 14:12
     - N_LTF field of the profile, as written
   * - 19:16
     - presence flags, bit u for stream u (zero unless OK)
   * - 31:24
     - sequence number, 0 for the first accepted trigger after a core reset
       and one more for each accepted trigger after it
   * - 63:32
     - noise value V (zero unless OK)

.. list-table:: Stream beats, in this order
   :header-rows: 1

   * - Beat
     - Bits 31:0
     - Bits 47:32
     - Bits 63:48
   * - power
     - P_u
     - angle of T_u
     - angle of W_u
   * - timing sum
     - T_u I
     - T_u Q, bits 15:0
     - T_u Q, bits 31:16
   * - CFO sum
     - W_u I
     - W_u Q, bits 15:0
     - W_u Q, bits 31:16

So the timing beat is {T_u Q, T_u I} and the CFO beat {W_u Q, W_u I}.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write to a profile that a response is using
     - The response keeps its copy, taken at ``trig_start``. The write applies
       to later triggers.
   * - APB write to a profile in the cycle of ``trig_start``
     - The response takes the value from before the write.
   * - APB write to ``LTF_SIGN`` during a response
     - The sign of each tone is read as the decode reaches it. A write that
       completes before the decode begins applies to the whole response, and
       one during decode or the pilot pass may apply to part of it.
   * - ``trig_start`` while a response is in progress
     - Ignored, and counted as a trigger error.
   * - ``trig_start`` with a profile that breaks the rules
     - A refused response: header beat with status 2, a refused-profile count,
       no LTF beat taken.
   * - ``trig_start`` and ``trig_abort`` in the same cycle, idle
     - The response starts and the abort is ignored.
   * - ``trig_abort`` while idle, or sampled at the edge that raises
       ``rpt_valid`` for the header or later
     - Ignored.
   * - ``trig_abort`` during capture
     - Beats are dropped from the next cycle. Header beat with status 1, an
       abort count, no estimate beat.
   * - ``trig_abort`` during decode or the pilot pass
     - Work in flight drains. If an estimate beat has left without
       ``est_tlast``, one zero beat with ``est_tuser`` zero and ``est_tlast``
       ends the packet. Header beat with status 1 and an abort count.
   * - ``trig_abort`` during the angles, before the report
     - Header beat with status 1 and an abort count.
   * - LTF beat outside a capture
     - Taken (``ltf_tready`` high) and dropped.
   * - ``ltf_tlast`` on a beat other than 255, or missing on 255
     - Framing error: header beat with status 3, a framing count, beats dropped
       from then on.
   * - APB access and core reset
     - An access that the register file performed at or before ``clk`` edge 2
       may complete without ``apb_slverr``, and the reset then clears its
       effect. Every other access that meets the core reset ends with
       ``apb_slverr`` and has no effect, except that one whose setup phase is
       sampled within the three ``pclk`` edges after ``clk`` edge 33 may also
       be served. Edges are numbered as in the specification's Core reset
       section.
   * - APB reset during an access
     - The access ends. A write in flight takes effect whole or not at all.
   * - Counter event in the cycle of a clearing write
     - A counter that the write clears reads 1. A field of ``ERRORS`` whose
       byte is zero adds the event as usual.
   * - APB reset during a write to ``ERRORS``
     - Either every field that the write data selects is cleared or none is.
