Manitoba-MUD release notes
==========================

Release 1.0 is not made. It is made from a database whose whole sign-off run
ends in SIGNOFF PASS, followed by ``signoff run signoff/mud.toml --release``,
and neither has happened. These notes describe the candidate that the last
whole run judged, so that the integrator knows what the views hold today.

Candidate
---------

- RTL of 8de2cad (frozen), ``LANES`` = 8; synthesis of ca625a6, 65,531
  cells.
- Flow of b3677b9 to the detailed route, ECO stage of 81a12c5; final
  database of 73,173 placed cells and eight fakeram_256x128 macros in an L
  of 220.32 x 230.58 um around a 110.16 x 115.29 um notch for the FFT.
- Whole sign-off run: run record "Whole sign-off run of the rebuilt design,
  after the port swap" (``runs/signoff_3.rst``, SIGNOFF OPEN); views: run record "Hand-off views and abutment
  trial" (``runs/abutment.rst``).

What it contains
----------------

``make handoff`` writes, from the final database: the GDS, the hand-off LEF
with the notch free, the final Verilog netlist, Liberty timing models at SS
and FF, SPEF, and the SDC of the modes ``func`` and ``shift``. Each is read
back by the tool that takes it, and the abutment trial routes all 702 nets
of the LEF beside a stand-in of the FFT with no violation. The integration
notes give placement, pins and budgets, power, clocks, resets, scan and the
models' limits; the interface manual gives the behaviour at the ports; the
notch pin order is the committed file ``flow/notch_pins.csv``.

Figures
-------

From the whole sign-off run of the rebuilt design after the port swap:

- setup in func +19.1 ps at SS, +132.1 at TT, +186.8 at FF; hold +6.7,
  +5.6 and +4.7 ps; shift met at every corner;
- ``clk`` insertion 437 ps at SS (333 TT, 274 FF), port registers within
  28.9 ps of the mean; ``pclk`` 134 ps at SS;
- DRC 0 (on the deck's sampled windows), LVS pass, router 0, static IR drop
  1.15%;
- 49.88 mW on the workload at TT (37.68 mW macros); idle 6.9% and two
  streams 50.4% of full load;
- latency 711 to 1,477 cycles against 2,400; lines 99.4%, branches 98.3%,
  mutants 93.3%.

Known limits
------------

- Clock slew at TT is 68.4 ps on four capture registers behind one leaf
  buffer, against 60 ps; this is the one sign-off item open.
- Clock insertion is above the aim of about 400 ps at SS.
- The timing models are optimistic for output hold at FF by up to 41.5 ps, so
  hold at the registers that take the block's outputs is timed flat.
- The SRAM views are typical only, so paths through them are estimates.
- No full rebuild from an empty build folder has been run for these figures;
  the database was built stage by stage by the committed flow.
