Manitoba-MUD release notes
==========================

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
- The timing models are optimistic for output hold at FF by up to 69.6 ps
  (``est_tvalid``), so hold at the registers that take the block's outputs
  is timed flat.
- The SRAM views are typical only, so paths through them are estimates.
- DRC is judged by the sign-off deck on 111 of the die's 552 windows, which
  it samples; markers in rules that stock blocks break too are not judged.
- The route patch list belongs to this route: a new detailed route needs a
  whole sign-off run to find its own markers.
