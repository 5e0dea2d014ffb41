Runs
====

Each row is one run of the flow on the full design. WNS and TNS are setup
slack in func at SS with 5% derates and 30 ps uncertainty, with ideal clocks
and placement parasitics at the placement stage. Hold, overflow and DRC are
given where the run reached the stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place 1
     - c235d1a
     - global placement, scan stitch
     - -245.9
     - -58.3
     - 112 endpoints (not repaired)
     - not run
     - not run
     - 9,775
     - ``place_1.rst``
   * - place 2
     - 004e55c
     - global placement, scan stitch
     - -133.6
     - -20.8
     - 10 endpoints, worst -9.1 ps (not repaired)
     - not run
     - not run
     - 9,488
     - ``place_2.rst``
   * - clock tree 1
     - c235d1a netlist
     - clock tree, stopped in setup repair
     - -616.7
     - -250.3
     - -95.5 ps WNS, -37.1 ns TNS at FF
     - not run
     - not run
     - not recorded
     - ``cts_route_1.rst``
   * - place 3
     - 8de2cad
     - global placement, scan stitch
     - -67.3
     - -0.37
     - 10 endpoints (not repaired)
     - not run
     - not run
     - 9,394
     - ``place_3.rst``
   * - place 4
     - 8de2cad netlist, repair stage
     - global placement, scan stitch, setup repair
     - +5.0
     - 0.0
     - 10 endpoints (not repaired)
     - not run
     - not run
     - 9,394
     - ``place_4.rst``
   * - clock tree 2
     - 8de2cad netlist
     - clock tree, setup and hold repair (hold not closed)
     - -27.2
     - -0.17
     - -132.8 ps WNS at SS, -91.3 ps at FF after repair
     - not run
     - not run
     - 57.7% of the L
     - ``cts_route_2.rst``
   * - clock tree 3
     - 8de2cad netlist, a809cbe flow
     - clock tree, setup and hold repair
     - -14.0
     - -0.04
     - met at SS and FF (+15.1, +5.6 ps)
     - not run
     - not run
     - 58.2% of the L
     - ``cts_route_3.rst``
   * - global route 1
     - 8de2cad netlist, a809cbe flow
     - global route, slew, setup and hold repair
     - -25.1
     - -0.37
     - met at SS and FF (+10.2, +9.8 ps)
     - 0
     - not run
     - 58.5% of the L
     - ``cts_route_3.rst``
   * - detailed route 1
     - 8de2cad netlist, e607528 flow
     - detailed route, stopped after the first pass
     - not measured
     -
     - not measured
     - 0 (global)
     - 16,591 router violations after the first pass, 79 nets open, crash
     - 58.5% of the L
     - ``route_1.rst``
   * - detailed route 1, trial
     - as above, pins moved by script
     - detailed route, stopped in the second pass
     - not measured
     -
     - not measured
     - 0 (global)
     - 22,001 router violations after the first pass, none open
     - 58.5% of the L
     - ``route_1.rst``
   * - clock tree 4 (rebuild)
     - 8de2cad netlist, a2a8147 flow
     - placement, clock tree, setup and hold repair
     - -1.6
     - -0.002
     - met at SS and FF (+6.2, +4.8 ps)
     - not run
     - not run
     - 58.4% of the L
     - ``cts_route_4.rst``
   * - global route 2 (rebuild)
     - 8de2cad netlist, a2a8147 flow
     - global route, slew, setup and hold repair
     - -41.9
     - -1.19
     - met at SS and FF (+10.1, +10.0 ps)
     - 0
     - not run
     - 58.5% of the L
     - ``cts_route_4.rst``
   * - clock tree 5 (full rebuild)
     - 8de2cad RTL, 6cb2d44 flow
     - synthesis to clock tree, setup and hold repair
     - -20.2
     - -0.16
     - met at SS and FF (+15.2, +6.7 ps)
     - not run
     - not run
     - 58.3% of the L
     - ``cts_route_5.rst``
   * - global route 3
     - 8de2cad RTL, 6cb2d44 flow
     - global route, slew, setup and hold repair
     - -29.2
     - -0.24
     - -23.9 ps at SS, -41.4 ps at FF (51 endpoints)
     - 0
     - not run
     - 58.8% of the L
     - ``cts_route_5.rst``
   * - detailed route 2
     - 8de2cad RTL, 6cb2d44 flow
     - detailed route (22 passes, 3 h 9 min on ten threads), threshold ECO, fill, GDS, LEF
     - see ``signoff.rst``
     -
     - see ``signoff.rst``
     - 0 (global)
     - 0 router violations
     - see ``signoff.rst``
     - ``cts_route_5.rst``, ``signoff.rst``
   * - clock tree 6 (full rebuild)
     - ca625a6 synthesis, eb3efb8 flow
     - synthesis to clock tree, setup and hold repair
     - -0.7
     - -0.001
     - met at SS and FF (+17.0, +8.3 ps)
     - not run
     - not run
     - 57.6% of the L
     - ``clock_tree.rst``
   * - global route 4
     - ca625a6 synthesis, eb3efb8 flow
     - global route, slew with margin, setup and hold repair
     - -7.8
     - -0.008
     - +6.3 ps at SS, -15.6 ps at FF (1 endpoint)
     - 0
     - not run
     - 58.3% of the L
     - ``clock_tree.rst``
   * - ECO trial
     - routed database of detailed route 2, b3ea646 stage
     - repairs on extracted parasitics, detailed route stopped in its first pass
     - +0.1 (estimate)
     - 0.0
     - +5.0 ps at SS, -13.3 ps at FF (estimates)
     - 0 (global)
     - not measured
     - 65 cells moved
     - ``eco.rst``
   * - global route 5 (stitch fix)
     - ca625a6 synthesis, b3677b9 flow
     - scan stitch to global route, repairs
     - +0.2
     - 0.0
     - met at SS and FF (+17.6, +10.0 ps)
     - 0
     - not run
     - 57.3% of the L
     - ``route_3.rst``

   * - detailed route 4
     - ca625a6 synthesis, b3677b9 flow, 45ac9c4 route stage
     - detailed route, 18 passes, 2 h 5 min on twelve threads
     - +19.1 (extracted)
     - 0.0
     - met at SS and FF (+6.7, +1.4 ps, extracted)
     - 0
     - 0 router markers
     - 57.3% of the L
     - ``route_4.rst``
   * - ECO 1 and whole sign-off run 2
     - ca625a6 synthesis, b3677b9 flow, 56b7b3e ECO stage
     - ECO (four threshold swaps, no route), final, GDS, whole sign-off run
     - +19.1 (sign-off)
     - 0.0
     - met in both modes at SS, TT and FF (+5.3 ps at FF)
     - 0
     - 0 router, 0 DRC, LVS pass
     - 57.3% of the L
     - ``eco.rst``, ``signoff_2.rst``
   * - ECO 2, clock repeater trial
     - ca625a6 synthesis, b3677b9 flow, ECO stage with a clock repeater (not committed in that form)
     - ECO with one repeater and five threshold swaps; detailed route stopped after 3 h 28 min, two DRT-1231 restarts
     - not reached
     - not reached
     - not reached
     - 0
     - 919 and 1,838 router markers after pass 1 of each start
     - 57.3% of the L
     - ``eco.rst``
   * - clock tree trial, long leaves
     - ca625a6 synthesis, b3677b9 flow, ``flow/cts_long_leaves.tcl`` of 81a12c5 sourced by a copy of ``flow/cts.tcl``
     - clock tree and global route in a folder of their own
     - -0.3
     - -0.0003
     - met at SS and FF (+10.5, +10.0 ps)
     - 0
     - not run
     - 57.4% of the L
     - ``cts_slew.rst``
   * - ECO 3 and whole sign-off run 3
     - ca625a6 synthesis, b3677b9 flow, 81a12c5 ECO stage
     - ECO (five threshold swaps, no route), final, GDS, whole sign-off run
     - +19.1 (sign-off)
     - 0.0
     - met in both modes at SS, TT and FF (+5.3 ps at FF)
     - 0
     - 0 router, 0 DRC, LVS pass
     - 57.3% of the L
     - ``eco.rst``, ``signoff_3.rst``
   * - clean rebuild, detailed route 5
     - 069d91e, empty build folder, clean clone
     - synthesis to detailed route, 18 passes, 1 h 38 min on twelve threads
     - +15.6 (extracted)
     - 0.0
     - -2.3 ps at SS, -4.3 ps at FF before the ECO (extracted)
     - 0
     - 0 router markers
     - 57.4% of the L
     - ``route_5.rst``
   * - ECO 4 and whole sign-off run 4
     - 069d91e to the route, a6092be ECO stage
     - ECO (twelve threshold swaps, no buffer, no route), final, GDS, whole sign-off run
     - +9.0 (sign-off)
     - 0.0
     - met in both modes at SS, TT and FF (+3.8 ps at FF)
     - 0
     - 0 router, 1 routing marker in sign-off (corner spacing on M2), 0 DRC, LVS pass
     - 57.4% of the L
     - ``route_5.rst``, ``signoff_4.rst``
   * - route patch and release run
     - 069d91e to the route, a6092be ECO stage, 02505ef route patch and final
     - route patch (one M2 rectangle), final, GDS, whole sign-off run with ``--release``: SIGNOFF PASS
     - +9.0 (sign-off)
     - 0.0
     - met in both modes at SS, TT and FF (+3.8 ps at FF)
     - 0
     - 0 router, 0 routing, 0 DRC, LVS pass
     - 57.4% of the L
     - ``route_5.rst``, ``signoff_4.rst``
   * - uninterrupted rebuild and hand-off of release 1.0.1
     - 93995fe, empty build folder, clean clone; hand-off at 8e6718a
     - ``make -k signoff`` without a stop, 2 h 59 min 31 s: synthesis to sign-off run and own checks, SIGNOFF PASS; then ``make handoff``
     - +9.0 (sign-off)
     - 0.0
     - met in both modes at SS, TT and FF (+3.8 ps at FF)
     - 0
     - 0 router, 0 routing, 0 DRC, LVS pass; final database equal to the release's
     - 57.4% of the L
     - ``signoff_5.rst``, ``abutment.rst``
   * - ECO errors_clear, first build
     - fb448a6, on the release database
     - ``make eco``: cones, patch, placement, hold, route with the other nets as special wiring, final; sign-off run with ``--record``
     - +8.9 (sign-off)
     - 0.0
     - met at SS, TT and FF (+3.8 ps at FF)
     - 0
     - 37 routing markers and 10 DRC (corner spacing, end of line); supply pins of the fill and new cells unconnected
     - 57.4% of the L
     - ``eco_errors_clear.rst``
   * - ECO errors_clear, route in passes
     - ababed1, on the release database
     - ``make eco`` with the other nets as routing obstructions, two route passes and the router's check against the release; sign-off runs with ``--record`` and ``--release``
     - +8.9 (sign-off)
     - 0.0
     - met at SS, TT and FF (+3.8 ps at FF)
     - 0
     - 0 routing, 0 DRC, LVS pass; SIGNOFF PASS (29 passed; 30 with ``--release``)
     - 57.4% of the L
     - ``eco_errors_clear.rst``
   * - uninterrupted rebuild and hand-off of release 1.1
     - e80e20b, empty build folder, clean clone
     - ``make -k signoff`` without a stop, 2 h 1 min 28 s: release 1.0's database, its sign-off run and own checks, the ECO, its sign-off run and own checks, both SIGNOFF PASS; then ``make handoff`` (19 min 18 s)
     - +9.0; ECO +8.9 (sign-off)
     - 0.0
     - met in both modes at SS, TT and FF (+3.8 ps at FF)
     - 0
     - 0 router, 0 routing, 0 DRC, LVS pass on both databases
     - 57.4% of the L
     - ``signoff_6.rst``
   * - rebuild of release 1.1, then the two-field bench on the built ECO
     - b1c9e96 then 4aea88f, empty build folder, clean clone
     - ``make -k signoff`` without a stop, 3 h 55 min 7 s beside other work; both final databases equal to those of ``signoff_6.rst`` byte for byte; then ``make eco`` (patched copy only) and ``make -k eco-signoff`` with the new bench
     - +9.0; ECO +8.9 (sign-off)
     - 0.0
     - met in both modes at SS, TT and FF (+3.8 ps at FF)
     - 0
     - 0 router, 0 routing, 0 DRC, LVS pass on both databases
     - 57.4% of the L
     - ``signoff_7.rst``
   * - release 1.2, first attempt
     - 128daa3 and 76fc20c, and the final stage's latch supply tie
     - synthesis to final database on the merged RTL, chains by gate and arrival, 77 min detailed route; ``make -k -j3 signoff``: SIGNOFF FAIL (26 passed; clocks 0.03 ps over the slew limit at TT, power 49.584 mW against the goal of 49.3); port-register check fails
     - +28.9 (sign-off)
     - 0.0
     - met in both modes at SS, TT and FF (+5.6 ps at FF)
     - 0
     - 0 router, 0 routing, 0 DRC, LVS pass
     - 55.7% of the L, 9,992.8 um2
     - ``recovery_1.rst``
   * - release 1.2, second attempt
     - 6c83a7b
     - tree stage and global route, from the first attempt's placed database: port registers within 23.7 ps at SS at the tree stage
     - +0.3 (global route)
     - 0.0
     - +5.5 ps at FF (global route)
     - 0
     - not run
     - 9,985.1 um2
     - ``recovery_2.rst``
   * - release 1.2, third attempt (release build)
     - e60c086, empty build folder, clean clone
     - ``make -k signoff`` from synthesis: small chain stages, free-flop leaves, port steps at both corners; detailed route 1 h 23 min 50 s (18 passes); post-route stage 13 buffers on 26 nets by the held route; sign-off SIGNOFF FAIL mud: 27 passed, failed: clocks (5 of 10,306 clock pins up to 62.0 ps of slew at TT, limit 60); both goals met
     - +28.7 (final)
     - 0.0
     - +4.5 ps at FF (final)
     - 0
     - 0 router markers
     - 55.6% of the L, 9,957.4 um2
     - ``recovery_3.rst``
   * - release 1.2 with the mended register crossing
     - RTL 1763543, flow 90badc3, work folder
     - ``make final`` from synthesis: TT slew stage (one register buffered, one leaf to BUFx16f_SL), post-route stage 16 buffers on 38 nets by the held route, leakage stage 4,793 SL to L and 15,504 L to R; detailed route 48 min 44 s; sign-off SIGNOFF PASS mud: 28 passed, both goals met (48.977 mW, 9,976.8 um2)
     - +4.4 (final)
     - 0.0
     - +10.0 ps at FF (final)
     - 0
     - 0 router markers
     - 55.7% of the L, 9,976.8 um2
     - ``release_1_2.rst``
