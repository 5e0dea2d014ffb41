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

![routed layout](runs/release_1_2.png)

The layout above is the routed final database of release 1.2 (bank N top
left, bank E bottom right, the FFT's notch in purple).

**Status: release 1.2 signed off: `SIGNOFF PASS mud: 28 passed` on the
database that `make final` built in the work folder from the RTL and bench
of 1763543 and the flow of 90badc3 (`runs/release_1_2.rst`), with
`runs/signoff.csv` from that run (586d755), and `signoff run --release` on
the same database ended in `SIGNOFF PASS mud: 29 passed`. Release 1.2 is
tagged v1.2. The figures of this README's
release 1.2 rows come from that run; the others name their own.** Release
1.2 keeps release 1.1's register map, outline, pins and budgets, mends three
faults at the ports (release notes): an APB reset no longer cuts the
register crossing's handshake, `apb_rdata` is zero from edge 2 of an APB
reset, and `STATUS` bits 6:0 change together. The bench has a test for each
that fails on the RTL before the mends (08a3c25). The whole flow ran again:
cell area 9,976.8 um2 (goal 10,100), power 48.977 mW (goal 49.3), setup
+10.9 ps at SS, hold +3.5 ps at FF, clock slew 55.8 ps at TT, port registers
within 29.3 ps of the mean at SS, and the LEF release 1.1's byte for byte.
Every own check and `make handoff` pass on the same database, and a CI rehearsal of 586d755 passed in 16 min 11 s. The build is not from a clean
clone, and no rebuild of its commit has been run yet.

The functional ECO flow (`make eco`, `flow/functional_eco/`) is not used by
this layout. It made release 1.1 at tag v1.1 (b1c9e96), with the patches of
`eco/errors_clear` held at that tag. The post-route stage still routes its
changed nets with that flow's route passes.

Release 1.0.1 is release 1.0's design and final database
with new hand-off views: timing models that are never optimistic against
the block's own sign-off timing, checked by `make handoff` on every signal
port, and one LEF. `make -k signoff` ran without a stop from a clean clone
of 93995fe on an empty build folder in 2 h 59 min 31 s and ended in
`SIGNOFF PASS mud: 28 passed` with every own check passing; its final
database is the release database byte for byte (`runs/signoff_5.rst`). The
release run, `signoff run signoff/mud.toml --release` on the same database,
ended in `SIGNOFF PASS mud: 29 passed` with nothing pending
(`runs/signoff_4.rst`). Setup and hold are met in both modes at SS, TT and
FF (setup +9.0 ps at SS, hold +3.8 ps at FF), clock slew is 50.8 ps at TT
against 60 ps, and routing, DRC, LVS, IR drop, power, equivalence, rtl
pairing, the bench, gate-level simulation, coverage and mutants pass. The
project's own checks all pass on the same database.

Release 1.1 changes how a write to `ERRORS` clears the error counters (release
notes). It was made as an ECO on release 1.0's final database: at tag v1.1,
`rtl/`, `tb/`, the constraints and every stage up to `6_final.odb` are
release 1.0's, and `make eco` applies the patches of `eco/errors_clear` to
copies, synthesizes them,
proves which registers changed (34), patches their cones into the database (78
cells added, 60 removed, 10 delay cells for hold), places the new cells with
every other cell locked, and routes only the 220 nets whose pins changed, in
about 25 minutes after synthesis (`runs/eco_errors_clear.rst`). `signoff run
signoff/mud_errors_clear.toml --record` on the ECO's database ended in
`SIGNOFF PASS mud_errors_clear: 29 passed`, with the `[frozen]` checks and the
ECO's goals met (setup +8.9 ps at SS, hold +3.8 ps at FF, DRC 0, LVS pass),
and the project's own checks all pass on it; `make handoff` writes and checks
its views, and its LEF is 1.0.1's byte for byte. The release run, `signoff run
signoff/mud_errors_clear.toml --release`, on the same database ended in
`SIGNOFF PASS mud_errors_clear: 30 passed` with nothing pending, the record
check included. `make -k signoff` and then `make handoff` ran without a
stop from a clean clone of e80e20b (release 1.1's design and flow) on an
empty build folder, in 2 h 1 min 28 s and 19 min 18 s on the present
machine: release 1.0's configuration gave `SIGNOFF PASS mud: 28 passed` on
the database that make rebuilt, the ECO's gave `SIGNOFF PASS
mud_errors_clear: 29 passed`, every own check passed on both databases, the
hand-off checks passed, and every figure of this README came out again
(`runs/signoff_6.rst`). Release 1.1 is tagged v1.1; its design and flow are
those of e80e20b, and the commits after it are records and bench work. A
second rebuild on a new machine, from a clean clone of b1c9e96, gave both
final databases again byte for byte and both SIGNOFF PASS lines
(`runs/signoff_7.rst`).

Release 1.1's bench is that of commit 4aea88f, which adds a sweep in which
one write clears two fields of `ERRORS`; the design, the RTL patch and every
stage are unchanged, so the release's database and its tag stay as they are.
A copy in which one field drops the event counted in the cycle of its clear
now fails the bench, and fifteen hand-made mutants of the change run in
`make signoff` (`runs/eco_errors_clear.rst`, section "One clear of two
fields"); they are now patches to the merged `rtl/regfile.sv` in
`mutants/errors_clear` (`make check-mutants`).

The RTL was frozen at commit 8de2cad. The freeze was lifted once, for the
merge of release 1.1's change into `rtl/regfile.sv`, which makes it the base
of release 1.2. A later change to `rtl/` needs a reason from a report, a
review or a failing test, given in its commit. Release 1.2's mends
(1763543) are such changes, each with a bench test that failed before it
(08a3c25).

## Targets and results

Each figure comes from the run named beside it, whose record gives its
commit. The sign-off figures are from the release run (`runs/signoff_4.rst`)
on the database that `make -k signoff` and `make final` built on an empty
build folder from a clean clone (design and flow of 02505ef). The
uninterrupted rebuild of `runs/signoff_5.rst` (93995fe) built the same
database and gave every figure of this table again; that record compares
them row by row. The rows of the ECO and of release 1.1's hand-off come from
the ECO's build on the release database with the flow of ababed1
(`runs/eco_errors_clear.rst`); the uninterrupted rebuild of e80e20b
(`runs/signoff_6.rst`) gave them again, and gave every other row again on
the database that it rebuilt. This README was written after those runs, at
the commit that records them.

| Target | Bound | Measured | Run |
| --- | --- | --- | --- |
| core clock, func | 1.000 ns, setup slack not negative | +9.0 ps at SS, +128.9 at TT, +186.7 at FF | `runs/signoff_4.rst` |
| hold, func | not negative | +5.6 ps at SS, +7.6 at TT, +3.8 at FF | `runs/signoff_4.rst` |
| shift (10 ns tester clock) | setup and hold not negative | setup +464.5 ps at SS; hold +5.6 at SS, +3.8 at FF, with the hold-only exceptions to D and ENA pins | `runs/signoff_4.rst` |
| APB clock | 8.000 ns | met | `runs/signoff_4.rst` |
| port budgets (LTF 350, sideband 450, estimates 500, report 550, APB 4,000 ps) | SDC no easier than the specification's | sign-off `sdc`, `constrained` and `exceptions` pass | `runs/signoff_4.rst` |
| clock insertion and skew | about 400 ps mean at SS, port registers within 50 ps | 440.5 ps mean at SS (335.7 TT, 276.9 FF), skew 139.2 ps; port registers within 28.7 ps of the mean at SS (sign-off's port skew and the specification's own 30 ps check pass) | `runs/signoff_4.rst` |
| clock slew | 60 ps (ASAP7) | 50.8 ps at TT, the worst corner, on 10,298 clock pins | `runs/signoff_4.rst`, `runs/cts_slew.rst` |
| latency | at most 2,400 cycles | 1,477 cycles at LANES = 8 (worst over the bench's runs); 2,605 with a four-lane schedule | `runs/signoff_4.rst`, `runs/lanes.rst` |
| function | bench, coverage 90%, mutants | bench 16 of 16, lines 99.4%, branches 98.3%, mutants 93.3% and 85.0% (control) caught; gating rules on the RTL in CI | `runs/signoff_4.rst`, `doc/verification.rst` |
| equivalence | netlists and RTL | final netlist equals the synthesized one; the rtl check pairs every register | `runs/signoff_4.rst`, `runs/rtl_pairing.rst` |
| SLVT share | at most 25% of cells | 6.2% (4,522 of 73,366) | `runs/signoff_4.rst` |
| idle power | at most 15% of full load | 7.1% on the final netlist with its SPEF | `runs/signoff_4.rst` |
| two-stream power | at most 65% of full load | 50.5% on the final netlist with its SPEF | `runs/signoff_4.rst` |
| flops outside every clock gate | at most 200 | 36 | `runs/signoff_4.rst` |
| starting utilization over the L | 52% | 51.9% at sizing, 54.1% after placement, 57.4% final | `runs/place_1.rst`, `runs/signoff_4.rst` |
| outline | L around the FFT, at most 50,802 um2 | 220.32 x 230.58 um bounding box, 50,801 um2; L area 38,101 um2 | `runs/signoff_4.rst` |
| cells | 100,000 in the limits; planned size measured | 65,531 at synthesis (LANES = 8), 73,366 placed | `runs/lanes.rst`, `runs/signoff_4.rst` |
| static IR drop | at most 3% per rail | 1.16% (8.09 mV) | `runs/signoff_4.rst` |
| signals on M1 to M7, supply to M9 | | signals on M2 to M7, 460,720 um; supply to M9 | `runs/signoff_4.rst` |
| DRC and LVS | no class beyond a stock block's | DRC 0 (deck on 111 of 552 windows), LVS pass, routing 0 violations | `runs/signoff_4.rst` |
| detailed route | | 0 markers after 18 passes, 1 h 38 min on twelve threads (1 h 22 min in the uninterrupted rebuild of 1.0.1; 30 min 17 s on the faster machine of the rebuild of 1.1); one corner spacing that the router missed, mended by the route patch stage | `runs/route_5.rst`, `runs/signoff_5.rst`, `runs/signoff_6.rst` |
| scan | eight chains | 1,288 and 7 x 1,287 flops, lockup latch on chain 7; shift simulation with random D and ENA passes on the final netlist | `runs/signoff_4.rst`, `doc/verification.rst` |
| hand-off | views read back, abutment with the FFT, models never optimistic | `make handoff` on the release database writes and reads back every view (commit 3824488); the models against flat timing with the block's derates on all 5,592 port figures at SS and FF: none optimistic by more than 0.2 ps, setup at SS pessimistic by at most 5.7 ps; the top timing trial agrees on every interface; the abutment trial routes 702 of 702 nets, no violation | `runs/abutment.rst` |
| ECO of release 1.1 | local route, goals from the cone comparison, `[frozen]` ports, pins, pin order, outline, clock tree, placement | 34 registers changed; cells added 88 (goal 112), removed 60 (goal 60), nets rerouted 280 (goal 338); 220 nets routed in two passes with every other wire held; frozen passes with the 60 removed cells excepted; the ECO stage after synthesis took about 25 minutes on eight threads, and 11 min 7 s in the rebuild of e80e20b | `runs/eco_errors_clear.rst`, `runs/signoff_6.rst` |
| hand-off of release 1.1 | views read back, models never optimistic, LEF unchanged | `make handoff` on the ECO's database: 16,776 model figures, none optimistic by more than 0.2 ps; abutment, placement check and top timing trial pass; LEF equal to 1.0.1's byte for byte; the same in the rebuild of e80e20b | `runs/eco_errors_clear.rst`, `runs/signoff_6.rst` |
| release 1.2: goals | cell area at most 10,100 um2, power at most 49.3 mW (`signoff/mud.toml`) | 9,976.8 um2 (met); 48.977 mW (met): clock 3.50, sequential 3.17, combinational 4.64, macro 37.67 mW; 49.309 mW before the leakage stage's threshold swaps | `runs/release_1_2.rst` |
| release 1.2: hold cells and clock | aims: at most 2,000 delay cells, mean insertion at most 400 ps at SS | 1,064 hold buffers (final stage summary); insertion 438.5 ps mean at SS, 331.3 at TT, 270.9 at FF, skew 109.9 ps (insertion aim missed) | `runs/release_1_2.rst` |
| release 1.2: port registers and clock slew | within 30 ps of the mean (own check), 50 ps (sign-off); slew 60 ps | within 29.3 ps at SS and 16.2 ps at FF (own check passes; sign-off port skew 29.3 ps); slew 55.8 ps at TT, the worst corner | `runs/release_1_2.rst` |
| release 1.2: timing | setup and hold not negative | setup +10.9 ps at SS, +126.7 at TT, +172.0 at FF; hold +20.4 ps at SS, +11.7 at TT, +3.5 at FF; shift setup +466.4 ps at SS (sign-off) | `runs/release_1_2.rst` |
| CI | well under 180 minutes, aim 20 | 19 min 27 s for `make ci` in a clean-clone rehearsal with an empty HOME beside synthesis and placement (069d91e); 27 min 39 s beside a sign-off run on twelve threads (02505ef); 21 min 32 s for `.ci/run` at f8bee6b, its first minutes beside `make handoff`; 23 min 20 s for `.ci/run` at 2b70735 with the ECO's function groups, beside the ECO's route passes on eight threads; 19 min 24 s for `.ci/run` at 4aea88f with an empty HOME, beside a sign-off run on eight threads; 19 min 22 s for `.ci/run` at 76fc20c with an empty HOME, beside the final stages of release 1.2's first attempt; 19 min 49 s at 85f5eab, beside a global route; 26 min 33 s at e60c086 with an empty HOME, beside synthesis and placement of the release build; 16 min 11 s for `.ci/run` at 586d755 with an empty HOME, beside the release run of sign-off and `make handoff` | `runs/route_5.rst`, `runs/signoff_5.rst`, `runs/eco_errors_clear.rst`, `runs/signoff_7.rst`, `runs/release_1_2.rst` |

## What is closed and what is open

Closed:

- the specification (with the measured size by unit), the interface manual (with the APB wait states and `apb_rdata` hold), the integration notes, the release notes and the review table (`doc/`);
- the bit-exact reference model and its 44 cases;
- the full RTL at `LANES` = 8, frozen at 8de2cad; four lanes were measured and miss the latency bound;
- the self-checking testbench, whose twelve runs pass with coverage and mutants, also on the final netlist;
- the four-state reset check, the scan shift simulation (with random D, ENA and inputs during shift) and the port-register clock check, each seen to fail on a bad input;
- synthesis that keeps the RTL's register names, so that the rtl check pairs every register;
- hold-only exceptions in shift, each with its reason, that keep the clk-pclk crossings bounded, with the functional inputs held at 0 in that mode;
- clock slew: a repeater halfway to any register clock pin over 70 um from its leaf buffer, put in by the clock tree stage, brought the worst clock-pin slew at TT from 68.4 to 50.8 ps (`runs/cts_slew.rst`);
- a full rebuild from a clean clone on an empty build folder with `make -k signoff`, through synthesis, placement, clock tree, routes, ECO, route patch, fill, GDS and LEF (`runs/route_5.rst`), and one without a stop, whose sign-off run and own checks pass and whose final database is the release database byte for byte (`runs/signoff_5.rst`, 2 h 59 min 31 s);
- the ECO stage mends hold by threshold swaps and adds buffers only where hold is negative, so it routes nothing when swaps suffice;
- in release 1.0, the route patch stage, which mended a marker that the router left by one committed metal rectangle and checked the marker's box before and after (`runs/route_5.rst`; the stage left with that route in release 1.2);
- sign-off: `SIGNOFF PASS` with `--release`, nothing pending, and `runs/signoff.csv` recorded from the same database (`runs/signoff_4.rst`);
- the hand-off views of the release database, the committed notch pin order and the abutment trial (`make handoff`, `runs/abutment.rst`);
- timing models that are never optimistic by more than 1 ps against flat timing of the final netlist with the block's derates and reconvergence pessimism removal: an early and a late Liberty file a corner, checked by `make handoff` on every signal port, and timed at the trial's top against the flat block (`runs/abutment.rst`, integration notes);
- one LEF: the final stage writes the hand-off LEF and the floorplan check reads it;
- release 1.0, release 1.0.1 and release 1.1 (`doc/release_notes.rst`);
- the uninterrupted rebuild of release 1.1's commit: `make -k signoff` and `make handoff` from a clean clone of e80e20b on an empty build folder, both sign-off configurations passing, every own check passing on both databases, every README figure again (`runs/signoff_6.rst`);
- the model check at both ends of the models' tables (input slew 5 and 160 ps, load 1 and 80 fF) as well as with BUFx2 and 5 fF, at SS and FF: 16,776 figures on the release database, none optimistic by more than 0.2 ps (integration notes, Timing models);
- functional ECOs on a routed database: `make eco` proves which registers a patch changes, patches their cones in, places the new cells with every other cell locked, and routes only the nets whose pins changed, with every other wire held, checked against the release database by the router's rule check (`runs/eco_errors_clear.rst`);
- release 1.1's change: RTL and bench patches, the interface manual, the review table's cases E1 to E5 and the verification plan; the patched bench passes on the patched RTL and fails on 1.0's; now merged into `rtl/` and `tb/`, where CI's function groups run it;
- release 1.1's change merged into `rtl/regfile.sv` and `tb/mud_tb.sv` (9263a8e), the bench equal to the locked one, and the fifteen hand-made clear mutants run on the merged RTL by `make check-mutants` (every_field listed);
- the causes of 1.1's delay cells and clock insertion, read from its final database (`runs/recovery_causes.rst`), and `scripts/tree_report`, which reports delay cells by endpoint, scan links by class, insertion by level and port-register offsets of any stage database;
- scan chains stitched by clock gate and ordered again by arrival at the tree stage, with one lockup latch a chain where it steps up; links between gates fall from 6,187 to 199, SI delay cells from 6,302 to 109, and the scan shift simulation passes on the new chains (`runs/recovery_1.rst`);
- the post-route stage routes only the nets that it touches, with every other wire held, and checks them with the router's rule check against the routed database (76fc20c); release 1.0's route patch rows left with their route;
- release 1.2: `SIGNOFF PASS mud: 28 passed` on the build of 1763543 and 90badc3, both goals met (9,976.8 um2, 48.977 mW), clock slew 55.8 ps at TT, every own check passing (`runs/release_1_2.rst`);
- the register crossing after an APB reset, `apb_rdata` after an APB reset and `STATUS` across a trigger: RTL mends (1763543) with bench tests that fail before them (08a3c25), review cases P1 to P3, the interface manual's wait-state row for the first access after an APB reset and its `pclk` range;
- clock-pin slew at TT: the typical-corner stage and the post-route stage's buffers for it (review case G10); the leakage stage's threshold swaps after the post-route stage
- the two-field clear sweep of release 1.1's bench (commit 4aea88f): one write clears the trigger errors and the framing, refused or abort count, so each of the four copies in which one field loads zero on a clear fails; all fourteen hand-made mutants that the documents define are caught (`make check-mutants` on the merged RTL), and the function groups pass with coverage and mutants (`runs/eco_errors_clear.rst`);

Open (none of these is a sign-off item; `signoff/pending` is empty):

- clock insertion is 440.5 ps at SS against the aim of about 400 ps; the tree keeps the builder's delay chains below the datapath gate (`runs/clock_tree.rst`);
- the databases of the earlier release builds were lost with their machine, so the final database of the rebuild of 1.1 was compared with them by the recorded figures (all 28 equal) and the router's marker counts, not byte for byte; its sha256 prefixes are in `runs/signoff_6.rst` for the next rebuild;
- the ECO route's own check judges only markers between two nets; markers of one net (a wire against a supply stripe, a pin or a cell's obstruction) are left to sign-off, because the release database has 95 such markers of the router's check over the same box and passes sign-off (`runs/eco_errors_clear.rst`);
- the ECO's hold step judges on placement parasitics, which read hold worse than the route does (rdata[0] -65.7 ps before the delay cells); it put in ten delay cells where the routed figures might have needed fewer;
- the ECO's database is read back from DEF, which keeps no global connection rules (restored from `flow/pdn.tcl`) and no other data of the database alone; sign-off's `frozen` check compares it with release 1.0's;
- a copy in which every field of `ERRORS` drops the event of its clear's cycle reads at the ports like a clear one `clk` edge later and passes the bench, as does a clear of `RESPONSES` that drops it; the two-field check takes the one-edge lag between the last trigger error and the count of a response's end from the RTL, which no document states (verification plan, Not checked);
- release 1.2 was built in the work folder, not from a clean clone, and no rebuild of its commit has been run, so its database is not yet shown to rebuild byte for byte; the comments of the typical-corner and leakage scripts were rewritten after their stages ran (no command changed);
- the leakage stage's own after-figures are wrong (setup -2,538.8 ps at SS in its session, +4.4 ps in a fresh session on its database); its swaps were judged in that session, and the cause is not read (`runs/release_1_2.rst`);
- the bench never stops `pclk`, so the register file's acknowledge of a request that stayed up through a core reset (review case P4) is not exercised; the bench's model takes a report as begun one edge late, so an abort aimed at the edge that raises `rpt_valid` would be judged wrongly (no run aims there; verification plan, Not checked);
- `pclk` below 8 ns is not timed; the interface manual's range rests on the APB path delays of the final database at SS (0.61 ns in, 0.42 ns out)
- release 1.2's mean clock insertion is 438.5 ps at SS against the aim of about 400 ps; the delay chains between the datapath gate and the register gates, which hold the 40 ps, are unchanged
- a first run of the third attempt's tree stage stopped in its second hold repair with RSZ-3009 on `control.cfg_noise[6]/QN`, a net with a link inside one gate (dont_touch in that pass); with the lockup latches freed during hold repairs the stage ran to its end, but the cause is not known and the comment in `flow/scan_common.tcl` names the latch, which was not shown;
- `flow/cts.tcl` holds two keep-or-undo blocks of the same shape (port-gate trim and port leaf), which `duplicates` lists;
- power recovery by `repair_timing -recover_power` at global route did not finish its first iteration in 25 minutes and is not used;
- the ECO route's check covers the bounding box of the routed nets' cells; the router's rule check over the whole die is no judge of a route (644 markers on release 1.0's database before its patch, 20 GB), so a marker the router misses is left to sign-off's routing check;
- the detailed route spends 77 of its 98 minutes in two passes whose markers sit on a few cell families (AO221 has 42 markers per 100 cells in the fourth route); padding those families or leaving them out of synthesis is not yet tried (`runs/route_4.rst`);
- the timing models' input pins carry a capacitance range (the loads alone for early paths, loads and wire for late ones), which keeps them from optimism but makes input hold pessimistic by up to 36.6 ps at SS on the ports with long nets; their figures hold for BUFx2_ASAP7_75t_R driving the clock pins, and the top's own wires were left out of the top timing trial (`runs/abutment.rst`);
- the LEF is the bounding box: the kit's technology LEF has its OVERLAP layer commented out, so the L's extent is in the obstructions only, and the top's placement check (which checks no block against another) reports a standard cell in the notch as overlapping `mud` (integration notes, Placement);
- mutants 91 and 98 are caught only by the gating rules, which run on the RTL in CI because the sign-off bench may not reach into the design; mutants 7, 29 and 107 change no port or register that the documents define (`doc/verification.rst`);
- CI: 19 min 27 s for `make ci` in a rehearsal beside synthesis and placement, 27 min 39 s beside a sign-off run on twelve threads; the 20-minute aim holds only on a lightly loaded machine. Synthesis (about 5 minutes) and timing-driven placement (about 12 minutes) are its longest part;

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
| `make cts`, `make route`, `make final` | the clock tree with the scan order and its floorplan check, the global and detailed routes, the clock-pin slew at TT, the post-route ECO, the leakage swaps, fill, GDS and LEF |
| `make eco ECO=FOLDER` | a functional ECO on the final database under `build/mud/`, from a folder of patches to `rtl/` and `tb/`, built under `build/NAME/`: the patched copy, its synthesis, the cone comparison, the patch, placement and hold, the route of the touched nets in checked passes, fill, GDS and LEF; without `ECO=` it stops and says so |
| `make handoff` | the integrator's views from a final database (`build/mud` by default, `HANDOFF_SOURCE=` for another), each read back; the timing models, checked against flat timing on every signal port at three drive and load cases; the abutment trial with its placement check and top timing |
| `make -k signoff` | the final database, the whole sign-off run, each of the project's own checks on it and the hand-made mutants of the `ERRORS` clear (`-k` runs every check even after one fails) |
| `python3 model/make_cases.py` | rewrites the test cases in `tests/cases/` from the reference model |
| `signoff run signoff/mud.toml --only design,bench` | the testbench's twelve runs on the RTL |

## Contents

| Path | Contents |
| --- | --- |
| `doc/` | specification, interface manual, floorplan, model, verification, design review, integration notes, release notes |
| `rtl/` | SystemVerilog, top `mud` (release 1.1's function) |
| `mutants/` | hand-made mutants of the `ERRORS` clear as patches to `rtl/`, with the one listed survivor |
| `tb/` | self-checking testbench and the four-state reset bench |
| `model/` | bit-exact reference model, case generator and its tests |
| `tests/cases/` | cases written by the model (generated, see `doc/model.rst`) |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | ORFS synthesis settings, the project's own Tcl stages, the notch pin order, the hand-off rules (`flow/handoff/`) and the functional ECO flow (`flow/functional_eco/`) |
| `scripts/` | the project's own checks (floorplan, SLVT share, utilization, power ratios, ungated flops, four-state reset, scan shift, port-register clocks, hand-made mutants), the tree report of a stage database, the net length by kind and the router markers by region and cell family, and the flop models that the netlist checks add to the bench's |
| `signoff/` | the sign-off configuration (`mud.toml`), the specification's locked limits, open items |
| `runs/` | run table and records |
