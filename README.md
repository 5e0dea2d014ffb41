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

The layout above is the routed final database of the run in the table below
(bank N top left, bank E bottom right, the FFT's notch in purple).

**Status: not signed off.** The full design has been built from the RTL to a
routed, filled database, GDS and hand-off LEF, and a whole sign-off run of it
in both modes and at the three corners ended `SIGNOFF FAIL` with 24 checks
passed and four failed: `rtl`, `slack`, `clocks` and `electrical`. Every
failing item is in `signoff/pending` with its figure. DRC, LVS, routing
(no violation, open or short), grid, IR drop, power, placement, crossings,
equivalence with the synthesized netlist, the bench, gate-level simulation,
coverage and mutants pass. The timing misses come mostly from the clock tree:
604 ps of mean insertion and a report branch that scales differently between
corners leave setup -34.6 ps at SS and hold -30.5 ps at FF (func).

The RTL is frozen at commit 8de2cad. A later change to `rtl/` needs a reason
from a report, a review or a failing test, given in its commit.

## Targets and results

Each figure comes from the run named beside it, whose record gives its
commit. The sign-off figures are from the whole run on the RTL of 8de2cad
with the flow of 1f997fd and the configuration of 1b12b5d
(`runs/signoff.rst`). This README was written at the commit that follows
030f9fd.

| Target | Bound | Measured | Run |
| --- | --- | --- | --- |
| core clock, func, SS | 1.000 ns, setup slack not negative | -34.6 ps, 17 endpoints (sign-off); TT +112.3, FF +165.5 ps | `runs/signoff.rst` |
| hold, func | not negative | -10.3 ps at SS, -21.6 at TT, -30.5 at FF (3, 9 and 33 endpoints) | `runs/signoff.rst` |
| shift (10 ns tester clock) | setup and hold not negative | setup met; hold -453.9 ps at SS, all on scan flops' D and clock gates' ENA pins, none on an SI | `runs/signoff.rst` |
| APB clock | 8.000 ns | met | `runs/signoff.rst` |
| port budgets (LTF 350, sideband 450, estimates 500, report 550, APB 4,000 ps) | SDC no easier than the specification's | sign-off `sdc`, `constrained` and `exceptions` pass | `runs/signoff.rst` |
| port skew | 50 ps (sign-off), 30 ps (the project's check) | 146 ps at SS (`control.start_sampled`, 146 ps early); the project's check fails on 154 port registers | `runs/signoff.rst` |
| latency | at most 2,400 cycles | 1,477 cycles (worst over the bench's runs) | `runs/signoff.rst` |
| function | bench, coverage 90%, mutants | bench 16 of 16, lines 99.4%, branches 98.3%, mutants 86.7% (control 85.0%), gate-level bench 24 of 24 | `runs/signoff.rst` |
| equivalence | netlists and RTL | final netlist equals the synthesized one; against the RTL 159 registers differ and 107 are unpaired, all outputs proved equal | `runs/signoff.rst` |
| SLVT share | at most 25% of cells | 9.0% (6,863 of 75,970) | `runs/signoff.rst` |
| idle power | at most 15% of full load | 7.5% on the final netlist with its SPEF | `runs/signoff.rst` |
| two-stream power | at most 65% of full load | 50.5% on the final netlist with its SPEF | `runs/signoff.rst` |
| flops outside every clock gate | at most 200 | 36 | `runs/signoff.rst` |
| starting utilization over the L | 52% | 51.9% at sizing, 54.1% after placement, 58.8% final | `runs/place_1.rst`, `runs/signoff.rst` |
| outline | L around the FFT | 220.32 x 230.58 um bounding box, 50,801 um2; L area 38,101 um2 | `runs/signoff.rst` |
| cells | 100,000 in the limits, about 50,000 planned | 65,581 at synthesis, 75,970 final (LANES = 8) | `runs/signoff.rst` |
| static IR drop | at most 3% per rail | VDD 1.09%, VSS 1.15% | `runs/signoff.rst` |
| signals on M1 to M7, supply to M9 | | signals on M2 to M7, 919,828 um; supply to M9 | `runs/signoff.rst` |
| DRC and LVS | no class beyond a stock block's | DRC 0 (deck on 111 of 552 windows), LVS 0 opens and 0 shorts, router 0 | `runs/signoff.rst` |
| scan | eight chains | 1,290 x 2 and 1,289 x 6 flops, lockup latch on chain 7; shift simulation passes on the final netlist | `runs/signoff.rst` |


## What is closed and what is open

Closed:

- the specification, the interface manual and the review table (`doc/`);
- the bit-exact reference model and its 44 cases;
- the full RTL at `LANES` = 8, frozen at 8de2cad, and the self-checking testbench, whose twelve runs pass with coverage and mutants, also on the final netlist;
- the four-state reset check (`scripts/xcheck`), the scan shift simulation (`scripts/scan_shift`) and the port-register clock check (`scripts/port_clocks`), each seen to fail on a bad input;
- the flow from synthesis to a routed, filled database, GDS and hand-off LEF (`make final`), with the router converging to no violation;
- a whole sign-off run in both modes with the failures pending, and the project's own checks on the final database;
- DRC, LVS, IR drop, power and the power ratios on the final netlist with its SPEF.

Open (each failing sign-off item is in `signoff/pending`):

- setup at SS (-34.6 ps) and hold in func at all corners (-30.5 ps at FF), mostly on the report registers;
- port skew: `control.start_sampled` is clocked 146 ps early for its eight gate enables, and the report registers 57 ps late; the project's 30 ps check fails on 154 port registers;
- clock slew at TT on 23 clock pins, slew on 913 scan-input pins at SS, 13 ports without a buffer;
- hold in shift: -453.9 ps at SS on 838 endpoints, all on D and ENA pins that nothing captures while `scan_en` is high; false paths to them cleared it but unbounded the clk-pclk crossings in shift, so hold-only false paths are the next try;
- the `rtl` check leaves 159 registers differing and 107 unpaired, in register arrays that synthesis renames; a pairing failure is suspected, not shown;
- the clock tree: 604 ps of mean insertion and branch make-ups that scale differently between corners cause most of the above (`runs/cts_route_5.rst`);
- the ECO stage's threshold swaps made hold worse and were taken back, so it changes nothing yet; there is no hold ECO with incremental routing;
- the detailed route takes 3 h 9 min on ten threads, so `make signoff` takes about 5 hours;
- whether the integrator's router reaches a notch pin that stands 0.048 um back from the edge under the hand-off LEF's obstruction;
- seven mutants of the current draw survive, none of which changes a port in a way the documents define (`doc/verification.rst`);
- CI takes about 25 to 28 minutes, over the 20-minute aim.

## Use

The project needs the installed `signoff` command (the sign-off; only its
SIGNOFF PASS signs the design off), OpenROAD-flow-scripts at `$FLOW_HOME`
with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog and KLayout, and Python 3 with NumPy and pytest. `.ci/run` installs the
Debian packages it uses.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, four-state reset check, sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its floorplan check, and sign-off's early run on the placed database |
| `make place` | synthesis, floorplan, grid, scan swap, global placement and scan stitch, under `build/mud/` |
| `make cts`, `make route`, `make final` | the clock tree, the global and detailed routes, and the ECO, fill, GDS and hand-off LEF |
| `make -k signoff` | everything up to the final database, then the whole sign-off run and each of the project's own checks on it (`-k` runs every check even after one fails) |
| `python3 model/make_cases.py` | rewrites the test cases in `tests/cases/` from the reference model |
| `signoff run signoff/mud.toml --only design,bench` | the testbench's twelve runs on the RTL |

## Contents

| Path | Contents |
| --- | --- |
| `doc/` | specification, interface manual, floorplan, model, verification, design review |
| `rtl/` | SystemVerilog, top `mud` |
| `tb/` | self-checking testbench and the four-state reset bench |
| `model/` | bit-exact reference model, case generator and its tests |
| `tests/cases/` | cases written by the model (generated, see `doc/model.rst`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks (floorplan, SLVT share, utilization, power ratios, ungated flops, four-state reset, scan shift, port-register clocks) and the LEF writer |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `runs/` | run table and records |
