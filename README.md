# Manitoba-MUD

Manitoba-MUD is the uplink MU-MIMO HE-LTF channel estimator and user detector
of one 20 MHz slice of an 8x8 Wi-Fi 7 access-point baseband. For each
trigger-based response it captures the 4x HE-LTF of eight antennas into eight
single-port buffers, separates up to four spatial streams by P-matrix decoding
over 1, 2 or 4 LTF symbols, streams the per-stream channel estimates, and
reports per-stream power, noise, timing and residual-CFO sums with their
angles and a presence flag. It is hardened flat on ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C) as the level `mud`, with eight fakeram_256x128 macros, in an
L-shaped outline around the slice's FFT.

![routed layout](runs/route.png)

The layout above is the routed final database of the whole sign-off run in
the table below (bank N top left, bank E bottom right, the FFT's notch in
purple).

**Status: not signed off.** The last whole sign-off run is of the rebuilt
design (synthesis of ca625a6 from the RTL of 8de2cad, flow of b3677b9 to the
detailed route, ECO stage of 81a12c5): `SIGNOFF OPEN`, every check passed but
`clocks`, whose two failed items are pending (`runs/signoff_3.rst`). The one
open figure is clock slew at TT: 68.4 ps on 4 of 10,298 clock pins against
60 ps, in both modes. A repeater for those pins added by the ECO stage could
not be routed within a session (`runs/eco.rst`); the same fix in the clock
tree (`flow/cts_long_leaves.tcl`) reaches global route with no overflow but
is not yet routed or sourced by the flow (`runs/cts_slew.rst`). Setup and
hold are met in both modes at SS, TT and FF (setup +19.1 ps at SS, hold
+4.7 ps at FF), every register pairs with the RTL, port skew and every
electrical limit are met, and DRC, LVS, routing, IR drop, power,
equivalence, the bench, gate-level simulation, coverage and mutants pass.
The project's own checks all pass on the same database.

The RTL is frozen at commit 8de2cad. A later change to `rtl/` needs a reason
from a report, a review or a failing test, given in its commit.

## Targets and results

Each figure comes from the run named beside it, whose record gives its
commit. The sign-off figures are from the whole run described above
(`runs/signoff_3.rst`), on the database that the committed flow built stage by
stage (each stage redone when its inputs' content changed), not from one
rebuild on an empty build folder. This README was written at the commit that
follows that run's record.

| Target | Bound | Measured | Run |
| --- | --- | --- | --- |
| core clock, func | 1.000 ns, setup slack not negative | +19.1 ps at SS, +132.1 at TT, +186.8 at FF | `runs/signoff_3.rst` |
| hold, func | not negative | +6.7 ps at SS, +5.6 at TT, +4.7 at FF | `runs/signoff_3.rst` |
| shift (10 ns tester clock) | setup and hold not negative | setup +478.1 ps at SS; hold +6.7 at SS, +5.3 at FF, with the hold-only exceptions to D and ENA pins | `runs/signoff_3.rst` |
| APB clock | 8.000 ns | met | `runs/signoff_3.rst` |
| port budgets (LTF 350, sideband 450, estimates 500, report 550, APB 4,000 ps) | SDC no easier than the specification's | sign-off `sdc`, `constrained` and `exceptions` pass | `runs/signoff_3.rst` |
| clock insertion and skew | about 400 ps mean at SS, port registers within 50 ps | 437 ps mean at SS (333 TT, 274 FF), skew 119 ps; port registers within 28.9 ps of the mean at SS (sign-off's port skew and the specification's own 30 ps check pass) | `runs/signoff_3.rst` |
| clock slew | 60 ps (ASAP7) | 68.4 ps at TT on 4 of 10,298 clock pins (open); met at SS and FF | `runs/signoff_3.rst`, `signoff/pending` |
| latency | at most 2,400 cycles | 1,477 cycles at LANES = 8 (worst over the bench's runs); 2,605 with a four-lane schedule | `runs/signoff_3.rst`, `runs/lanes.rst` |
| function | bench, coverage 90%, mutants | bench 16 of 16, lines 99.4%, branches 98.3%, mutants 93.3% and 85.0% (control) caught; gating rules on the RTL in CI | `runs/signoff_3.rst`, `doc/verification.rst` |
| equivalence | netlists and RTL | final netlist equals the synthesized one; the rtl check pairs every register | `runs/signoff_3.rst`, `runs/rtl_pairing.rst` |
| SLVT share | at most 25% of cells | 6.2% (4,535 of 73,173) | `runs/signoff_3.rst` |
| idle power | at most 15% of full load | 6.9% on the final netlist with its SPEF | `runs/signoff_3.rst` |
| two-stream power | at most 65% of full load | 50.4% on the final netlist with its SPEF | `runs/signoff_3.rst` |
| flops outside every clock gate | at most 200 | 36 | `runs/signoff_3.rst` |
| starting utilization over the L | 52% | 51.9% at sizing, 54.1% after placement, 57.3% final | `runs/place_1.rst`, `runs/signoff_3.rst` |
| outline | L around the FFT, at most 50,802 um2 | 220.32 x 230.58 um bounding box, 50,801 um2; L area 38,101 um2 | `runs/signoff_3.rst` |
| cells | 100,000 in the limits; planned size measured | 65,531 at synthesis (LANES = 8), 73,173 placed | `runs/lanes.rst`, `runs/signoff_3.rst` |
| static IR drop | at most 3% per rail | 1.15% (8.07 mV) | `runs/signoff_3.rst` |
| signals on M1 to M7, supply to M9 | | signals on M2 to M7, 459,788 um; supply to M9 | `runs/signoff_3.rst` |
| DRC and LVS | no class beyond a stock block's | DRC 0 (deck on 111 of 552 windows), LVS pass, router 0 | `runs/signoff_3.rst` |
| detailed route | | 0 markers after 18 passes, 2 h 5 min on twelve threads | `runs/route_4.rst` |
| scan | eight chains | 1,288 and 7 x 1,287 flops, lockup latch on chain 7; shift simulation with random D and ENA passes on the final netlist | `runs/signoff_3.rst`, `doc/verification.rst` |
| hand-off | views read back, abutment with the FFT | `make handoff` on the final database writes and reads back every view; the abutment trial routes 702 of 702 nets, no violation | `runs/abutment.rst` |

## What is closed and what is open

Closed:

- the specification (with the measured size by unit), the interface manual (with the APB wait states and `apb_rdata` hold), the integration notes and the review table (`doc/`);
- the bit-exact reference model and its 44 cases;
- the full RTL at `LANES` = 8, frozen at 8de2cad; four lanes were measured and miss the latency bound;
- the self-checking testbench, whose twelve runs pass with coverage and mutants, also on the final netlist;
- the four-state reset check, the scan shift simulation (now with random D, ENA and inputs during shift) and the port-register clock check, each seen to fail on a bad input;
- synthesis that keeps the RTL's register names, so that the rtl check pairs every register;
- hold-only exceptions in shift, each with its reason, that keep the clk-pclk crossings bounded, with the functional inputs held at 0 in that mode;
- a whole sign-off run of the rebuilt design (`runs/signoff_3.rst`): setup and hold in both modes at every corner, port skew, electrical limits, rtl pairing, DRC, LVS, IR drop, power and the function checks all pass; of the clock checks only slew at TT fails;
- the detailed route of the rebuilt design: no marker after 2 h 5 min on twelve threads, with the markers of its passes placed by region and cell family (`runs/route_4.rst`);
- the ECO stage on the routed database: hold inside its 5 ps margin mended by threshold swaps, and the late LTF input registers' leaf swapped to its faster twin, all keeping every wire, so no route was needed (`runs/eco.rst`);
- the specification's own port-register check (30 ps): port registers within 28.9 ps of the mean at SS after that swap;
- the hand-off views of the rebuilt final database, the committed notch pin order and the abutment trial (`make handoff`, `runs/abutment.rst`).

Open (each failing sign-off item is in `signoff/pending`):

- clock slew at TT: 68.4 ps on 4 capture registers behind one leaf buffer whose net spans both banks (limit 60 ps); a repeater step in the tree (`flow/cts_long_leaves.tcl`) cuts the worst estimated clock-pin slew by a quarter and keeps global route free of overflow, but needs a full detailed route, the ECO and a whole sign-off run (about 3.5 hours) before it can enter the flow (`runs/cts_slew.rst`);
- clock insertion is 437 ps at SS against the aim of about 400 ps; the tree keeps the builder's delay chains below the datapath gate (`runs/clock_tree.rst`);
- an ECO that adds cells cannot be routed within a session: one clock repeater on two nets sent the router over the whole die (935 markers after 43 minutes, 919 after the next pass) and twice into `DRT-1231` on untouched scan pins, each restart from the first pass; stopped after 3 h 28 min (`runs/eco.rst`). Only threshold swaps are cheap;
- the detailed route spends 93 of its 125 minutes in two passes whose markers sit on a few cell families (AO221 has 42 markers per 100 cells); padding those families or leaving them out of synthesis is not yet tried (`runs/route_4.rst`);
- mutants 91 and 98 are caught only by the gating rules, which run on the RTL in CI because the sign-off bench may not reach into the design; mutants 7, 29 and 107 change no port or register that the documents define (`doc/verification.rst`);
- CI took 25 minutes in a rehearsal on a clean clone beside a detailed route and 28 min 44 s in one on an idle machine at c30512d, over the 20-minute aim; synthesis (ABC alone about 3 minutes) and timing-driven placement (about 13 minutes) are its longest part;
- `make signoff` and `make handoff` have not been run from a clean checkout on an empty build folder; the figures above come from a build made stage by stage;
- release 1.0 is not made: it waits for a signed-off database, and `signoff run --release` has not been run.

## Use

The project needs the installed `signoff` command (the sign-off; only its
SIGNOFF PASS signs the design off), OpenROAD-flow-scripts at `$FLOW_HOME`
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog and KLayout, and Python 3 with NumPy and pytest. `.ci/run` installs the
Debian packages it uses.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, four-state reset check, clock gating rules on the RTL, sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its floorplan check, and sign-off's early run on the placed database |
| `make place` | synthesis, floorplan, grid, scan swap, global placement and scan stitch, under `build/mud/` |
| `make cts`, `make route`, `make final` | the clock tree, the global and detailed routes, and the ECO, fill, GDS and LEF |
| `make handoff` | the integrator's views from the final database, each read back, the models against flat timing, and the abutment trial |
| `make -k signoff` | everything up to the final database, then the whole sign-off run and each of the project's own checks on it (`-k` runs every check even after one fails) |
| `python3 model/make_cases.py` | rewrites the test cases in `tests/cases/` from the reference model |
| `signoff run signoff/mud.toml --only design,bench` | the testbench's twelve runs on the RTL |

## Contents

| Path | Contents |
| --- | --- |
| `doc/` | specification, interface manual, floorplan, model, verification, design review, integration notes, release notes |
| `rtl/` | SystemVerilog, top `mud` |
| `tb/` | self-checking testbench and the four-state reset bench |
| `model/` | bit-exact reference model, case generator and its tests |
| `tests/cases/` | cases written by the model (generated, see `doc/model.rst`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings, the project's own Tcl stages, the notch pin order and the hand-off rules (`flow/handoff/`) |
| `scripts/` | the project's own checks (floorplan, SLVT share, utilization, power ratios, ungated flops, four-state reset, scan shift, port-register clocks), the LEF writer, the net length by kind and the router markers by region and cell family |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | run table and records |
