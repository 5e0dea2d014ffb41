Manitoba-MUD release notes
==========================

Release 1.2
-----------

Release 1.2 keeps release 1.1's register map, outline, pins, pin order,
interfaces and budgets (``ID`` reads 0x4D554402), mends three faults at the
ports, and runs the whole flow again to recover area and power. Run record:
"Release 1.2 with the mended register crossing" (``runs/release_1_2.rst``).

For firmware and the APB master:

- An APB reset that ends an access in flight no longer cuts the register
  crossing's handshake. The register file still answers the ended access,
  and the first access after the reset waits for that and is then answered
  by its own handshake, in up to 7 wait states at 8 ns (interface manual,
  APB). In release 1.1 such an access could complete on the ended access's
  acknowledge, with that access's read data at a ``pclk`` period below three
  ``clk`` periods, or be reported done before its write was performed.
- ``apb_rdata`` reads zero from edge 2 of an APB reset until the next access
  ends. In release 1.1 it could take the ended access's read data there.
- ``STATUS`` bits 6:0 change together, at the ``clk`` edge after the one
  that samples the response's ``trig_start``. In release 1.1 the profile
  field changed an edge before busy and phase.
- ``pclk`` may run from 1.8 ns to 10.0 ns and stop while no access is in
  flight (interface manual, APB). Both resets are applied at power-up.

For the integrator: the LEF is release 1.1's byte for byte, and the block
is timed as before. The mean ``clk`` insertion is 438.5 ps at SS and 270.9
ps at FF, against release 1.1's 440.5 and 276.9, and the top's clock balance
moves by that much.

For the block, against release 1.1 (sign-off figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - cell area (um2)
     - 10,625.7
     - 9,976.8 (goal 10,100)
   * - power at full load (mW)
     - 49.85
     - 48.98 (goal 49.3)
   * - setup at SS, hold at FF (ps)
     - +8.9, +3.8
     - +10.9, +3.5
   * - clock slew at TT (ps)
     - 50.8
     - 55.8

The flow adds a stage that times the routed database at TT for clock-pin
slew, and one that swaps cells to a slower threshold by slack after the
post-route stage (floorplan document, Routing).

Release 1.1 still builds from its tag v1.1 (b1c9e96), and release 1.0.1
from commit 93995fe. Their own sign-off configurations now fail the ``lock``
item on ``tb/mud_tb.sv`` alone, because the bench has changed since, and a
failed ``lock`` stops the run, so no other item is judged there.

Release 1.1
-----------

Release 1.1 changes how a write to ``ERRORS`` clears the error counters.
It is made as an ECO on release 1.0's final database: ``rtl/``, ``tb/``,
the constraints and every stage up to ``6_final.odb`` of release 1.0 stay as
they are, and the change is the patch set ``eco/errors_clear`` that
``make eco`` applies to copies in ``build/errors_clear``. Run record: "ECO
errors_clear on the release database" (``runs/eco_errors_clear.rst``).

For firmware:

- A write to ``ERRORS`` clears field k (bits 8k+7:8k) only when byte k of
  the write data is not zero. A field whose byte is zero keeps counting, so
  firmware can log and clear one field at a time without losing the events
  that the other fields count in between. Any nonzero byte clears its field
  (0x80 does, as does 0x01).
- A write of zero to ``ERRORS`` clears nothing. In release 1.0 it cleared
  all four fields, as every write did. Firmware that clears with zero must
  write 0xFFFFFFFF (or a nonzero byte in each field) instead.
- When a counted event falls in the cycle of the clear, a cleared field
  reads 1 afterwards, as before, and a field that is not cleared counts the
  event.
- ``RESPONSES`` is unchanged: any write clears it.
- ``ID`` reads 0x4D554402.
- No port, pin, clock, mode, budget or view format changes. The LEF is
  release 1.0.1's, byte for byte. The integrator replaces the views
  (integration notes, Views).

For the block: ``make eco`` proved that the patch changes 34 registers (the
32 error counter bits and ``rdata[1:0]``), patched their cones into the
release database (88 cells added with the hold step's 10 delay cells, 60
removed), placed the new cells with every other cell locked, and routed
only the 220 nets whose pins changed. ``signoff run
signoff/mud_errors_clear.toml --release`` on that database ended in
SIGNOFF PASS (30 passed) with the ``[frozen]`` checks and the ECO's goals
met, and the project's own checks pass on it. ``make -k signoff`` and
``make handoff`` ran without a stop from a clean clone of e80e20b, release
1.1's design and flow, on an empty build folder: release 1.0's and the
ECO's sign-off configurations both ended in SIGNOFF PASS on the databases
that make rebuilt, every own check and every hand-off check passed, and
every figure came out again (run record: "Uninterrupted rebuild of release
1.1", ``runs/signoff_6.rst``). Release 1.1 is tagged v1.1.

Release 1.1's bench is now that of commit 4aea88f. It adds a sweep in which
one write clears the trigger errors together with the framing, refused or
abort count, so that a field which drops the event counted in the cycle of
its clear fails against the other field of the same write. The design, the
RTL patch and the database are unchanged, so the tag stays on the release
as built. A register file in which every field drops that event is still
not told from one that clears a ``clk`` edge later (Manitoba-MUD
verification, Not checked).

Release 1.0.1
-------------

Release 1.0.1 is release 1.0's design and final database with new hand-off
views: no RTL, no constraint of the block and no stage up to
``6_final.odb`` changed. Run record: "Hand-off views and abutment trial",
section "Models of release 1.0.1" (``runs/abutment.rst``).

- Timing models: an early and a late Liberty file at SS and at FF
  (``mud_ss_early.lib``, ``mud_ss_late.lib``, ``mud_ff_early.lib``,
  ``mud_ff_late.lib``), written by the project from the port figures of the
  final netlist timed flat with its SPEF, the constraint's 5% derates, the
  SRAMs' 10% and clock reconvergence pessimism removal. The early file is
  read for min analysis and the late one for max; the top sets a derate of 1
  on the instance and keeps clock uncertainty (integration notes, Timing
  models). Release 1.0's models, one file a corner from
  ``write_timing_model``, are withdrawn: against the same flat timing they
  are optimistic on 5,584 of 5,592 figures, by up to 141.8 ps on output
  hold.
- ``make handoff`` compares the models with the flat block on every signal
  port, rising and falling, setup and hold, at SS and FF (5,592 figures), and
  fails on 1 ps of optimism or a missing figure. On the release database: no
  figure optimistic by more than 0.2 ps; setup at SS pessimistic by at most
  5.7 ps, input hold by up to 36.6 ps on the ports with long nets.
- The abutment trial times its top with the models and with the flat block
  under one top constraint a corner, and the worst slack of every interface
  agrees; it runs the top's placement check, which passes the FFT in the
  notch but checks no block against another and takes the bounding box for
  standard cells (integration notes, Placement).
- One LEF: the final stage writes the hand-off LEF, whose pins are open along
  their tracks, and its floorplan check reads it; ``make handoff`` copies it.
- Rebuilt without a stop: ``make -k signoff`` from a clean clone of 93995fe
  on an empty build folder, 2 h 59 min 31 s, SIGNOFF PASS and every own
  check passed; the final database is release 1.0's byte for byte
  (``runs/signoff_5.rst``). The design and flow of 1.0.1 are those of
  8e6718a, whose changes since 93995fe are the hand-off rules and documents.

Release 1.0
-----------

Release 1.0 is the design and flow of commit 02505ef. Its final database was
built by ``make -k signoff`` and ``make final`` from a clean clone on an
empty build folder, and ``signoff run signoff/mud.toml --release`` on it
ended in SIGNOFF PASS with nothing pending (run record "Whole sign-off runs
of the clean rebuild", ``runs/signoff_4.rst``). Views: run record "Hand-off
views and abutment trial", section "Views of the clean rebuild"
(``runs/abutment.rst``).

- RTL of 8de2cad (frozen), ``LANES`` = 8; synthesis of 65,531 cells.
- Final database of 73,366 placed cells and eight fakeram_256x128 macros in
  an L of 220.32 x 230.58 um around a 110.16 x 115.29 um notch for the FFT.
- Since the candidate of the last notes: a repeater halfway to any register
  clock pin over 70 um from its leaf buffer (clock slew at TT from 68.4 to
  50.8 ps); an ECO stage that adds hold buffers only where hold is negative
  after its threshold swaps; a route patch stage with one M2 rectangle for
  a corner spacing that the router left.

What it contains
----------------

``make handoff`` writes, from the final database: the GDS, the hand-off LEF
with the notch free, the final Verilog netlist, Liberty timing models at SS
and FF, SPEF, and the SDC of the modes ``func`` and ``shift``. Each is read
back by the tool that takes it, and the abutment trial routes all 702 nets
of the LEF beside a stand-in of the FFT with no violation. The integration
notes give placement, pins and budgets, power, clocks, resets, scan and the
models' limits; the interface manual gives the behaviour at the ports; the
notch pin order is the committed file ``flow/notch_pins.csv``. The views are
rebuilt from the committed files; none is committed.

Figures
-------

From the release run:

- setup in func +9.0 ps at SS, +128.9 at TT, +186.7 at FF; hold +5.6,
  +7.6 and +3.8 ps; shift met at every corner;
- ``clk`` insertion 440.5 ps at SS (335.7 TT, 276.9 FF), skew 139.2 ps,
  port registers within 28.7 ps of the mean; ``pclk`` 133.3 ps at SS;
  worst clock-pin slew 50.8 ps at TT;
- routing 0 violations, DRC 0 (on the deck's sampled windows), LVS pass,
  static IR drop 1.16%;
- 49.85 mW on the workload at TT (37.69 mW macros); idle 7.1% and two
  streams 50.5% of full load (the project's own check);
- latency 711 to 1,477 cycles against 2,400; lines 99.4%, branches 98.3%,
  mutants 93.3%.

Known limits
------------

- Clock insertion is 440.5 ps at SS, above the aim of about 400 ps.
- The timing models' input pins are a capacitance range, which makes input
  hold pessimistic by up to 36.6 ps at SS on the ports with long nets
  (1.0.1); their figures hold for BUFx2_ASAP7_75t_R at the clock pins.
- The LEF is a rectangle: the kit's technology LEF has no OVERLAP layer, so
  the L's real extent is in the obstructions only, and the top's placement
  check treats the notch as the block's (1.0.1).
- The SRAM views are typical only, so paths through them are estimates.
- DRC is judged by the sign-off deck on 111 of the die's 552 windows, which
  it samples; markers in rules that stock blocks break too are not judged.
- The route patch list belongs to this route: a new detailed route needs a
  whole sign-off run to find its own markers.
