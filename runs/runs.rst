Runs
====

Each row is a run that decided something. Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 260 ps of
setup uncertainty on core_clk; before the clock tree the clocks are ideal. Hold is the worst of both corners. Up to
routing, parasitics are the flow's estimates from placement or global routes; the sign-off run extracts them.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - core_clk WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synth-1
     - synthesis
     -
     -
     -
     -
     -
     - 1,182,577 cells, 1,078,729 macros
     - synthesis.rst
   * - place-1
     - detailed placement
     - -0.343 (13 endpoints)
     - -1.3
     - not read
     - not routed
     - not routed
     - 2,519,167 (58%)
     - placement.rst
   * - place-2
     - detailed placement
     - -0.013 (1 endpoint)
     - -0.013
     - -0.23 at SRAM pins
     - not routed
     - not routed
     - 2,519,167 (58%)
     - placement.rst
   * - bench-1
     - bench
     -
     -
     -
     -
     -
     -
     - bench.rst
   * - bench-2
     - bench
     -
     -
     -
     -
     -
     -
     - bench.rst
   * - mutants-1
     - mutants
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - mutants-2
     - mutants
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - place-3
     - detailed placement, chains stitched
     - +0.136
     - 0
     - not read
     - not routed
     - not routed
     - 2,536,866 (58%)
     - placement.rst
   * - cts-1
     - clock tree
     -
     -
     -
     -
     -
     -
     - clock_tree.rst
   * - cts-2
     - clock tree, macro branches, repair
     - -0.004
     -
     - +0.030
     - not routed
     - not routed
     - 2,706,986 (62%)
     - clock_tree.rst, placement.rst
   * - route-1
     - global route (earlier floorplan)
     -
     -
     -
     - 3,268 after 5 iterations
     -
     -
     - routing.rst
   * - route-2
     - global route, wider gaps
     -
     -
     -
     - 3,485 to 881 by layer adjustment
     -
     -
     - routing.rst
   * - route-3
     - global route, 50 iterations
     -
     -
     -
     - 1,119 (GRT-0116)
     -
     -
     - routing.rst
   * - route-4
     - global route, reset trees strengthened
     - -2.101
     -
     - -0.303
     - 732
     -
     - 2,706,986 (62%)
     - routing.rst
   * - coverage-2
     - coverage
     -
     -
     -
     -
     -
     -
     - coverage.rst
   * - xprop-2
     - four-state reset check
     -
     -
     -
     -
     -
     -
     - xprop.rst
   * - scan-1, scan-2
     - scan shift simulation
     -
     -
     -
     -
     -
     -
     - scan.rst
   * - route-5
     - global route of the routed run, 10 iterations
     - -1.567
     -
     - -0.329
     - 695
     -
     - 2,706,986 (62%)
     - routing.rst
   * - route-6
     - detailed route and GDS
     - see signoff-1
     -
     - see signoff-1
     - 0 (detailed)
     - 9 Metal4 shorts, 372 antenna nets
     - 2,706,986 (62%)
     - routing.rst
   * - signoff-1
     - full sign-off run (stopped during DRC)
     - -2.112 (182 endpoints)
     - -85.29
     - -0.194 (fast)
     -
     - 14 routing, 2 LVS shorts, 372 antenna nets
     - 2,706,986 (62%)
     - signoff.rst
   * - route-7
     - global route with repair and antenna diodes, 200 um accumulator channel (commit cdf9283)
     - -0.018
     -
     - -0.070 (fast, one scan input)
     - 0
     - 0 antenna nets at global route
     - 2,712,315 (62%)
     - routing.rst
   * - route-8
     - first global route with a 260 um channel (stopped before repair)
     - -1.902 (before repair)
     -
     - -0.397
     - 0
     -
     -
     - routing.rst
   * - route-9
     - detailed route of route-7 (stopped after the ninth pass)
     -
     -
     -
     -
     - 600 (shorts over accumulator banks 2 and 3)
     -
     - routing.rst
   * - route-10
     - global route with Metal4 blocked over the banks, TopMetal1 derated (commit 3879d10)
     - -0.010
     -
     - -0.039 (fast, after antenna diodes)
     - 0
     - 0 antenna nets at global route
     - 2,714,191 (62%)
     - routing.rst
   * - route-11
     - detailed route of route-10 with two antenna rounds
     -
     -
     -
     - 0 (detailed)
     - 0 violations, 0 antenna nets
     -
     - routing.rst
   * - eco-1
     - routed ECO of route-11 (route stopped after its first pass)
     - -2.091 routed, 0.000 after repair
     -
     - -0.038 routed (fast), +0.021 after repair
     -
     - 962,548 in the ECO's first route pass
     -
     - routing.rst
   * - clock-4
     - clock report on route-11 with sign-off's parasitics
     -
     -
     -
     -
     -
     -
     - clock_tree.rst
   * - signoff-2
     - full sign-off run on route-11 (no ECO)
     - -2.091 (228 endpoints)
     - -101.3
     - -0.038 (fast, 4 A_BIST_BM pins)
     -
     - routing, antenna, grid, ir and lvs pass
     -
     - signoff.rst
   * - eco-probe
     - first pass of the ECO's router on route-11, with and without extraction in the session
     -
     -
     -
     -
     - 441 without extraction; DRT-1010 with it
     -
     - routing.rst
   * - eco-2
     - routed ECO of route-11, extraction in its own stage (stopped in the antenna round)
     - -2.091 routed, 0.000 after repair
     -
     - -0.038 routed (fast), +0.021 after repair
     -
     - 0 after the ECO's route; 142 in the antenna round, not converging
     -
     - routing.rst
   * - eco-3
     - routed ECO of route-11 with layer adjustments and setup margin (antenna round stopped, checkpoint kept)
     - -2.091 routed, +0.010 after repair
     -
     - -0.038 routed (fast), +0.021 after repair
     -
     - 0 after the ECO's route, 20 antenna nets; 192 in the antenna round
     - 2,715,779 (62%)
     - routing.rst
   * - clock-5
     - clock report on eco-3 with sign-off's parasitics
     -
     -
     -
     -
     -
     -
     - clock_tree.rst
   * - drc-2
     - sign-off's DRC alone on route-11 (two extra rule groups stopped after 2 h 15 min)
     -
     -
     -
     -
     - 183 NW.b1 markers, all on the black-boxed SRAMs
     -
     - signoff.rst
   * - nwell-1
     - the kit's wells rules on clips of drc-2's GDS and on the streamed GDS
     -
     -
     -
     -
     - 0 markers on the streamed GDS with the kit's SRAM layouts
     -
     - signoff.rst
   * - signoff-3
     - full sign-off run on eco-3, stopped in the extra DRC rule groups
     - -0.286 (22 endpoints)
     - -2.758
     - -0.053 (fast, 3 A_BIST_DIN pins)
     -
     - routing, grid, ir and lvs pass; 20 antenna nets
     - 2,715,779 (62%)
     - signoff.rst
   * - eco-4
     - second ECO round on eco-3
     - -0.286 routed, +0.023 after repair
     -
     - -0.053 routed (fast), +0.022 after repair
     -
     - 0 after the route, 19 antenna nets
     - 2,715,958 (62%)
     - routing.rst
   * - wells-1
     - make wells-check on the streamed GDS of eco-4 (wells-check-bad fails, as it must)
     -
     -
     -
     -
     - 0 markers
     -
     - signoff.rst
   * - signoff-4
     - full sign-off run on eco-4 (SIGNOFF FAIL on one routing spacing; five groups open)
     - -0.262 (23 endpoints)
     - -2.553
     - +0.022 (met at every corner)
     -
     - 1 TM1.b; 53 NW.b1 on the black-boxed SRAMs; 19 antenna nets
     - 1,637,230 in cells (62% with macros)
     - signoff.rst
   * - own-4
     - the project's own checks on eco-4
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - eco-5a
     - third ECO round on eco-4, stopped in detailed routing
     - -0.262 routed, +0.104 after repair (estimates for changed nets)
     -
     - +0.022 (fast)
     -
     - 274 after eight passes, 220 of 303 on TopMetal1 over accumulator bank 3
     -
     - routing.rst
   * - eco-5b
     - eco-5a with the TopMetal1 adjustment at 0.5, stopped
     - as eco-5a
     -
     - as eco-5a
     -
     - 303 after six passes, the same counts as eco-5a
     -
     - routing.rst
   * - eco-5c
     - eco-5a with every net across a macro routed again (1518 nets), stopped
     - as eco-5a
     -
     - as eco-5a
     -
     - 424 after eight passes, 378 of 438 on TopMetal1
     -
     - routing.rst
   * - eco-5d
     - third round without the electrical repair (285 nets), stopped
     - -0.262 routed, +0.104 after repair
     -
     - +0.022 (fast)
     -
     - 217 after ten passes, 225 of 293 on TopMetal1
     -
     - routing.rst
   * - mutants-5
     - mutants after the stopped-clock core reset in the bench
     -
     -
     -
     -
     - 27 of 30 caught, 20 of 20 in control logic
     -
     - mutants.rst
   * - signoff-5
     - full sign-off run on eco-4 with every miss listed (SIGNOFF OPEN)
     - -0.262 (23 endpoints)
     - -2.553
     - +0.022 (met at every corner)
     -
     - as signoff-4
     - 1,637,230 in cells (62% with macros)
     - signoff.rst
   * - place-4
     - global placement with the accumulator fence (stopped: GPL-0301, blockages counted against the region)
     -
     -
     -
     -
     -
     -
     - placement.rst
   * - place-5
     - detailed placement, fence, kept timing-driven buffers outside it (41 cells not legalized)
     - -0.993 (43 endpoints, no timing repair yet)
     -
     - not read
     - not routed
     - not routed
     -
     - placement.rst
   * - place-6
     - detailed placement, timing-driven buffers dropped
     - -9.069 (2,164 endpoints)
     - -5,590
     - not read
     - not routed
     - not routed
     -
     - placement.rst
   * - place-7, cts-3
     - repair after the tree, derotator results in the fence
     - -2.031 after legalization
     -
     -
     - not routed
     - not routed
     -
     - placement.rst
   * - place-8, cts-4
     - repair after the tree, derotator results outside, macro clock repeaters 1000 um apart
     - -0.658 after legalization
     -
     - +0.030
     - not routed
     - not routed
     -
     - placement.rst
   * - place-9, cts-5
     - repair after the tree, copy registers beside their rounding, repair again after legalization
     - -0.340
     -
     - +0.030
     - not routed
     - not routed
     - 2,742,200 (63%)
     - placement.rst
   * - cts-6
     - as cts-5 with the rebuffer chains taken out
     - -1.214
     -
     - +0.030
     - not routed
     - not routed
     -
     - placement.rst
   * - route-12
     - global route of cts-5 with repair
     - -0.569
     -
     - -0.036 (fast)
     - 0
     - not routed
     - 2,750,866 (63%)
     - routing.rst
   * - route-13
     - detailed route of route-12 with two antenna rounds
     - not read
     -
     - not read
     - 0
     - 0, 0 antenna nets
     -
     - routing.rst
   * - cts-7
     - probe on cts-5: rebuffer cells in rows taken out, then repair (no database written)
     - -0.179 before legalization
     -
     - +0.032
     - not routed
     - not routed
     -
     - placement.rst
   * - signoff-6
     - full sign-off run on route-13 (SIGNOFF FAIL on three stale pending rows and unbuilt hand-off views)
     - -1.286 (52 endpoints)
     - -14.3
     - -0.017 (fast, 2 endpoints)
     -
     - 0 routing, 0 DRC, 0 antenna nets
     - 1,672,810 in cells
     - signoff.rst
   * - clock-6
     - clock report on route-13 with signoff-6's parasitics
     -
     -
     -
     -
     -
     -
     - clock_tree.rst
   * - sync-3
     - coverage with the synchroniser delay bench, OKAY bound at 4 hclk cycles
     -
     -
     -
     -
     -
     -
     - bench.rst
   * - eco-6
     - extraction and one ECO round on route-13, in a folder of its own
     - -0.162 after repair (estimates for changed nets)
     - -0.3
     - +0.022
     -
     - 0 routing, 87 antenna nets
     -
     - routing.rst
   * - clock-7
     - macro clock section of the ECO alone on route-13's extraction
     -
     -
     -
     -
     -
     -
     - routing.rst
   * - rec-1
     - make signoff on a clean clone of 7b216c8; stopped in the first antenna round of detailed routing (DPL-0036)
     - +0.082 at global route after repair
     -
     - -0.025 (fast, global route)
     - 0
     - 0 routing, 85 antenna nets before the stop
     -
     - routing.rst
   * - eco-7
     - one ECO round on route-13 with its antenna rounds; stopped on the region check (DPL-0033)
     - -0.162 after repair (estimates for changed nets)
     -
     - +0.022
     -
     - 0 routing, 96 antenna nets before the stop
     -
     - routing.rst
   * - rec-2
     - make signoff on a clean clone of 022ca51, restarted at 48c4beb from its global route; one ECO round
     - -0.531 routed, +0.101 after the ECO's repair (estimates)
     -
     - -0.051 routed (fast)
     - 0
     - 0 routing, 4 antenna nets
     - 2,756,416 in cells (63.3%)
     - routing.rst
   * - signoff-7
     - sign-off step of rec-2; netlist checks in error on diode names, stopped after 8 minutes
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - rec-3
     - make at 4c21557 on a copy of rec-2's build: final views with renamed diodes, GDS, hand-off views
     -
     -
     -
     -
     -
     -
     - routing.rst
   * - signoff-8
     - full sign-off run on rec-3
     - -0.673 (35 endpoints)
     - -10.5
     - -0.085 (fast, 6 endpoints)
     -
     - 4 antenna nets
     - 2,756,416 in cells
     - signoff.rst
   * - clock-8
     - clock report on rec-3 with signoff-8's parasitics
     -
     -
     -
     -
     -
     -
     - clock_tree.rst
   * - own-7
     - own checks on rec-2 beside its sign-off step (scan-sim failed on the netlist's diode names)
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - own-8
     - own checks on rec-3: scan-sim, targets-check, floorplan-check-routed, clock-report, xprop
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - probe-9
     - short sessions on rec-3's databases, routed DEF and signoff-8's parasitics: scan hops, BIST input wires, clock
       branch rerouted by the ECO
     -
     -
     -
     -
     -
     -
     - routing.rst
   * - rec-4
     - make signoff on a clean clone of f7bb50a, restarted at 2a2e5e8 from global placement; one ECO round
     - +0.104 at global route; -0.429 routed, +0.109 after the ECO's repair (estimates)
     -
     - -0.086 at global route (fast), -0.081 routed (fast)
     - 0
     - 0 routing, 0 antenna nets
     - 2,757,092 in cells (63.3%)
     - routing.rst
   * - signoff-9
     - sign-off step of rec-4 (``--record``)
     - -0.159 (1 endpoint)
     - -0.159
     - -0.012 (fast, 1 endpoint)
     -
     - 0 DRC markers, 0 antenna nets
     - 1,678,364 in cells
     - signoff.rst
   * - own-9
     - own-check step of make signoff on rec-4
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - rebuilt-9
     - ``signoff run --only rebuilt`` on rec-4 with its views committed: 3 of 3 pass
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - readback-2
     - rec-4's views read into an integrator's top in OpenROAD and OpenSTA, against the block's own timing
     -
     -
     -
     -
     -
     -
     - handoff.rst
   * - rec-5
     - make signoff at 8bd0d70 on a copy of rec-4's build: second ECO round, final views, GDS, hand-off views; stopped
       at its sign-off step
     - -0.159 routed, +0.113 after the second round's repair (estimates)
     -
     - -0.012 routed (fast), +0.050 after repair
     - 0
     - 0 routing, 0 antenna nets
     - 2,757,722 in cells (63.3%)
     - routing.rst
   * - signoff-10a
     - ``signoff run --only slack,electrical,antenna`` on rec-5
     - +0.113
     - 0
     - +0.042 (fast)
     -
     - 0 antenna nets
     -
     - signoff.rst
   * - signoff-10
     - full sign-off run on rec-5 at 7226bbb (``--record``): SIGNOFF PASS
     - +0.113
     - 0
     - +0.042 (fast)
     -
     - 0 DRC markers, 0 antenna nets
     - 1,678,993 in cells
     - signoff.rst
   * - own-10
     - own checks on rec-5 beside signoff-10
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - clock-10
     - clock report on rec-5 with signoff-10's parasitics
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - rec-6
     - one ``make signoff`` on a clean clone of 831abb2 (release 1.0), every stage to GDS, hand-off views, sign-off
       and own checks; the layout equals rec-5's
     - +0.104 at global route, +0.113 after the second round's repair (estimates)
     -
     - +0.050 after repair (fast)
     - 0
     - 0 routing, 0 antenna nets
     - 2,757,722 in cells (63.3%)
     - routing.rst
   * - signoff-11
     - sign-off step of rec-6 (``--record``): SIGNOFF PASS
     - +0.113
     - 0
     - +0.042 (fast)
     -
     - 0 DRC markers, 0 antenna nets
     - 1,678,993 in cells
     - signoff.rst
   * - readback-3
     - the released views of 831abb2 read into an integrator's top in OpenROAD and OpenSTA, against the block's own
       timing
     -
     -
     -
     -
     -
     -
     - handoff.rst
   * - own-11
     - own checks of rec-6's ``make signoff``: all pass, each spoiled input fails
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - release-1
     - ``signoff run --release`` on rec-6 at 831abb2: SIGNOFF PASS, 13 of 13 faults fail their check as they must
     - +0.113
     - 0
     - +0.042 (fast)
     -
     - 0 DRC markers, 0 antenna nets
     - 1,678,993 in cells
     - signoff.rst

   * - faults-0
     - sign-off's faults group from make on 1.0's flow (55b5477) with a copy of rec-6's build: 2 of 3, the copies'
       make built in the real build folder
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - faults-1 to faults-4
     - the same on d3fd5ed, the fourth with the real build's paths in the environment: 3 of 3 each, real build folder
       unchanged
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - grt-check
     - the global route stage of 27dd0d0 and d3fd5ed, and of one change each, on rec-6's repaired database: d3fd5ed
       reads all five overflow figures and writes rec-6's database and guides byte for byte
     - +0.104
     -
     - -0.086 (fast)
     - 0
     -
     - 2,749,189 in cells (63%)
     - routing.rst
   * - rec-7
     - make signoff on a clean clone of d3fd5ed (release 1.0.1), build/ linked to an empty folder: every stage equal to
       rec-6's, layout byte for byte 1.0's
     - +0.104 at global route
     -
     - -0.086 at global route (fast)
     - 0
     - 0 routing, 0 antenna nets
     - 2,749,189 in cells (63%) at global route
     - routing.rst
   * - signoff-12
     - sign-off step of rec-7 (``--record``), faults from make: SIGNOFF PASS, runs/signoff.csv unchanged
     - +0.113
     - 0
     - +0.042 (fast)
     -
     - 0 DRC markers, 0 antenna nets
     - 1,678,993 in cells
     - signoff.rst
   * - own-12
     - own checks of rec-7's ``make signoff``: all pass, each spoiled input fails
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - release-2
     - ``make release`` on rec-7 at d3fd5ed: SIGNOFF PASS, 13 of 13 faults fail their check as they must, each in its
       own copy
     - +0.113
     - 0
     - +0.042 (fast)
     -
     - 0 DRC markers, 0 antenna nets
     - 1,678,993 in cells
     - signoff.rst
   * - power-1
     - power of signoff-12 by unit, group and clock tree, and the cell growth from synthesis to routing, from
       sign-off's instance power and activity (scripts/power_breakdown.py)
     -
     -
     -
     -
     -
     -
     - power.rst
   * - gate-1
     - make function on the gated RTL (412f71e): bench 16 of 16, lines 100%, branches 99.5%, mutants 27 of 30 and
       19 of 20; four-state reset check passes
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - gate-2
     - synthesis to detailed placement of the gated RTL (b660817): 207 gates, enables +0.459 ns with a 1.0 ns lead
     - -0.495
     - -7.805
     -
     -
     -
     - 3,053,022 in cells after synthesis
     - placement.rst
   * - tree-1
     - clock tree buffer sizes, repeater spacing and channel roots on rec-7's placement, two through global route
     -
     -
     -
     - 0
     -
     -
     - clock_tree.rst
   * - tree-2
     - trees on gate-2's placement; gA through global route, skew 0.807 ns, insertion 3.006 ns mean
     - +0.005 at global route
     -
     - -0.053 at global route (fast)
     - 0
     -
     -
     - clock_tree.rst
   * - clock-9
     - clock report with each bank's lead to its own read registers on rec-7's final layout: 0.805 to 1.106 ns slow,
       0.353 to 0.504 ns fast, outside both bands
     -
     -
     -
     -
     -
     -
     - clock_tree.rst
   * - power-est-1
     - own workload power estimate before routing, calibrated on rec-7: 105.054 mW at global route and 105.578 mW on
       the final layout against signoff-12's 105.568 mW
     -
     -
     -
     -
     -
     -
     - power_estimate.rst
   * - trial-1
     - gated RTL (120049e) with the new tree through detailed routing, 8 threads: skew 0.541 ns and insertion 2.274
       ns at global route; on the extracted wires -1.312 ns setup, -0.664 ns hold and a clock tail at 4.479 ns
     - -1.312 routed (-0.151 at global route)
     -
     - -0.664 routed (slow)
     - 0
     - 0 routing, 3 antenna nets
     - 3,056,517 in cells after synthesis
     - routing.rst
   * - power-est-2
     - the estimate on trial-1's global route: 47.915 mW (clock 24.334, sequential 13.571)
     -
     -
     -
     -
     -
     -
     - power_estimate.rst
   * - tree-3
     - clone rules and a skew trim on trial-1's placement: nG (main's tree) 0.355 ns of skew and 2.337 ns of mean
       insertion on placement estimates, against 0.577 and 2.246 ns for gK3
     -
     -
     -
     -
     -
     -
     - clock_tree.rst
   * - logic-1
     - sign-off's gatesim, equiv, rtl, structure, crossings and size on trial-1's synthesized and routed netlists:
       all pass
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - rec-8a
     - clean make signoff for 1.1's views (3ec7ec6, ECO of 4c0eb90): through detailed routing and the first ECO
       round's repair; stopped in its antenna route with 2 shorts on TopMetal1 after 20 passes
     - -1.071 routed before the ECO (-0.189 at global route)
     -
     - -0.031 routed before the ECO (fast)
     - 0
     - 2 shorts left in the stopped route
     -
     - routing.rst
   * - rtest
     - the retry of flow/routing.tcl on rec-8a's routed database: four nets' wires destroyed and routed again, 72
       violations in the first pass, 0 at the end (21 min, 12 threads)
     -
     -
     -
     -
     - 0
     -
     - routing.rst
   * - rec-8b
     - clean make signoff at e600ccc, stopped after the tree stage; placement and tree databases equal rec-8a's
     -
     -
     -
     -
     -
     -
     - routing.rst
   * - skew-1
     - the tree's subtree trim run again on rec-8a's routed wires: 2 buffers, core_clk skew 0.470 to 0.400 ns at the
       slow corner (new nets on estimates)
     -
     -
     -
     -
     -
     -
     - clock_tree.rst
   * - rec-8c
     - make signoff resumed from rec-8b's tree stage at main's head: detailed route equal to rec-8a's, first ECO round
       with 0 violations and 0 antenna nets; the second round's route stopped twice on three open trunk pins
       (DRT-0206), with and without skew-trim pads on the trunk
     - -1.375 routed after the first round
     - -4.1
     - -0.176 slow, -0.111 fast, routed after the first round
     - 0
     - 0 after the first round
     -
     - routing.rst
   * - tb-1
     - the bench's power-up run and cut phase advances on the released RTL (440b830): the bist run fails on all four
       cuts, and 6 of 48 power-up seeds keep random SITE_TRACK values
     -
     -
     -
     -
     -
     -
     - bench.rst
   * - bench-2
     - sign-off's bench with the power-up run on the repaired RTL (2a13e4d): 12 of 12 runs pass
     -
     -
     -
     -
     -
     -
     - bench.rst
   * - function-1
     - make function on the repaired RTL (2a13e4d): lines 100%, branches 99.5%, mutants 27 of 30 and 19 of 20 with
       gate-1's four survivors
     -
     -
     -
     -
     -
     -
     - bench.rst
   * - rec-9
     - the repaired RTL and constraints through two ECO rounds in the project's checkout (make route at ca043eb, then
       make signoff from 1b143cf), and sign-off's timing, electrical, power and routing checks on its final database:
       6 setup and 4 hold misses in function, scan_en's crossings missed in shift, 58.2 mW
     - -1.626 at sign-off
     - -6.0
     - -0.032 (fast)
     - 0
     - 0 routing violations
     -
     - routing.rst
   * - scanen-1 to scanen-4
     - scan_en's worst crossing in shift: design repair's tree on rec-9 (-16.42 ns), a tree by location at a trial's
       tree stage (-0.74 ns, estimates), on rec-10's routed wires (-0.13 ns) and after its first ECO round at
       sign-off (-0.054 ns, 24 endpoints)
     -
     -
     -
     -
     -
     -
     - scan.rst
   * - rec-10
     - clean make signoff of main at d83205f, fast-forwarded to b46878f before detailed routing: global route
       -0.261 ns, detailed route clean; antenna rounds by hand after the stage lost its procedure; the first ECO
       round left 30 nets with router markers; stopped at the second round
     - -0.261 at global route
     -
     - +0.009 at global route (fast)
     - 0
     - 0 before the ECO
     -
     - routing.rst
   * - rec-10-eco1
     - sign-off's timing, electrical, power, routing and antenna checks on rec-10's first ECO round: 4 setup and 18
       hold misses in function, scan_en -0.054 ns in shift, 3 Metal2 spacing markers on trunk nets, 57.5 mW
     - -1.186 at sign-off
     - -2.4
     - -0.147 (fast)
     -
     - 3 spacing
     -
     - routing.rst
   * - busy-1
     - sign-off's bench with the aimed STATUS.busy trials on e39fcf3 with busy put back to its 6dd22c8 line: the
       fifo_full run fails, busy reads 0 in the first cycle after the copy pass and REPORT_LEVEL then reads 0
     -
     -
     -
     -
     -
     -
     - bench.rst
   * - busy-2
     - sign-off's bench with the aimed STATUS.busy trials on e39fcf3: 12 of 12 runs pass
     -
     -
     -
     -
     -
     -
     - bench.rst
   * - fence-1 to fence-3, fence-b
     - trials of a fence over the residual channel, to detailed placement or the repair stage: fence-1 diverged in
       global placement, fence-2 and fence-3 missed by up to 13.97 ns before repair, fence-3 stopped in legalization
       (DPL-0017), and fence-b read -2.40 ns at the squares after detailed placement; the fence was not kept
     - -2.40 (fence-b, detailed placement)
     -
     -
     - not routed
     - not routed
     -
     - placement.rst
   * - function-2
     - sign-off's lock, design, bench, coverage and mutant checks on 3c9bf23 (the site mux select register): bench
       17 of 17, lines 100%, branches 99.5%, mutants 27 of 30 and 19 of 20 with gate-1's four survivors
     -
     -
     -
     -
     -
     -
     - mutants.rst
   * - rec-11
     - clean make signoff of main at 0274b5e (the repairs, STATUS.busy, the site mux select register, the clock
       fanout split and scan_en's edge root): global route -0.089 ns, detailed route and both ECO rounds with 0
       routing violations at sign-off, 0 nets over the antenna ratio; the second round left three trunk nets with
       Recheck markers after it took them off their rule
     - -0.089 at global route
     -
     - +0.025 at global route (fast)
     - 0
     - 0 at sign-off
     - 1,792,125 of cells
     - routing.rst
   * - signoff-13
     - sign-off in rec-11's make: SIGNOFF FAIL, 26 groups pass; setup -1.275 ns on 15 endpoints (the worst behind a
       row of 25 rebuffer cells, 11 at the accumulator's write_data), 5 hold misses on memory test inputs (-0.028 ns fast), one pin at 303 fF, 13,022 unlisted
       crossings in shift, and the rebuilt check against release 1.0's views; 56.3 mW
     - -1.275
     - -5.4
     - -0.028 (fast)
     - 0
     - 0 markers
     -
     - routing.rst
   * - own-13
     - the project's own checks on rec-11: all pass and every bad variant fails, except the clock report, whose macro
       clock leads are above the band at 7 banks (slow) and 8 (fast)
     -
     -
     -
     -
     -
     -
     - routing.rst
   * - crossings-1
     - sign-off's crossings group alone on rec-11's database with 4557d53's configuration: 12 of 12 pass
     -
     -
     -
     -
     -
     -
     - routing.rst
   * - ports-1
     - the resets and scan_en on sign-off's final database and parasitics (scripts/port_paths.tcl, one corner a
       session): hresetn removal +0.062 ns (fast), recovery +7.985 ns (slow); scan_en in shift setup +0.065 ns (slow),
       hold +0.190 ns (fast); core_rst_n +1.08 ns and fe_rst_n +5.44 ns against their bound in shift (slow)
     -
     -
     -
     -
     -
     -
     - routing.rst
   * - eco3-1
     - a third ECO round by hand on rec-11 with the rebuffer rows taken out after the setup repair: the extraction
       reads -1.275 ns and -0.028 ns as sign-off does, the first repair reached -0.320 ns on estimates, and the row
       removal stopped the round (GRT-0703); the change was not kept
     - -0.320 repaired (estimates)
     -
     -
     -
     -
     -
     - routing.rst
   * - adder-1
     - the 32-bit prefix adder synthesized alone with Yosys and ABC: a longest path of 13 cells with the flow's ABC
       script, against about 25 gates on rec-11's routed write_data paths
     -
     -
     -
     -
     -
     -
     - synthesis.rst
   * - rec-12
     - make signoff of 8f6e3a7 in a clone whose build folder held rec-11's databases to detailed routing (same
       inputs): stopped in its first ECO round's extraction, since adder-2 showed that the setup misses come from the
       synthesis, and since eco3-2 showed the round's row removal spoiling scan_en's tree; no result
     -
     -
     -
     -
     -
     -
     - routing.rst
   * - adder-2
     - the flow's synthesis four ways, timed with ideal wires (scripts/ideal_timing.tcl): write_data +0.518 ns on
       rec-11's netlist, the same with ABC_CLOCK_PERIOD_IN_PS = 6000, -0.647 ns with the speed script, +6.079 ns with
       the four prefix adders mapped alone and the netlist flattened, which the flow takes from 767c345
     -
     -
     -
     -
     -
     - 3,065,941 with SRAMs
     - synthesis.rst
   * - eco3-2
     - a third ECO round by hand on rec-11 with 8f6e3a7's eco.tcl: 206 row cells taken out through the database, no
       stop; the second repair then read 8,075 scan enable pins late (-1.281 ns) on estimates; stopped before its route
     - -1.056 repaired (estimates)
     -
     -
     -
     -
     -
     - routing.rst
   * - eco3-3
     - as eco3-2 with scan_enable_* rows kept: still 8,022 scan enable pins late, from a scan_en row under a wire
       buffer; stopped in its route
     - -0.870 repaired (estimates)
     -
     -
     -
     -
     -
     - routing.rst
   * - eco3-4
     - as eco3-2 with a14eec7's eco.tcl (rows in scan_en's buffer tree kept): routed; extracted before its antenna
       rounds, the derotator's quadrature results read +0.105 ns and write_data +0.176 ns, the worst -0.190 ns on 4
       correlator endpoints; stopped in its antenna rounds
     - -0.190 routed (flow extraction)
     -
     - +0.036 (fast)
     -
     - not read
     -
     - routing.rst
   * - rec-13
     - main's layout from an empty build folder in three makes (767c345, f723951, 8daf409, runs/routing.rst): the
       prefix adders mapped alone, one round of GRT diodes, no buffering in the GRT setup repair, rebuffer rows taken
       out in the ECO rounds; after the first ECO round -0.131 ns setup and -0.147 ns hold (fast) routed (probe); the
       second round's route left 3 nets in violations after its retries; not finished, no sign-off
     - -0.253 at global route; -0.131 after the first ECO round
     -
     - -0.147 (fast) after the first ECO round
     - 0
     - 3 nets in violations in the second round
     - 2,870,970 at global route (66%)
     - routing.rst
   * - signoff-14
     - sign-off of rec-13 at baaf51a (signoff run --record, 12 jobs), not ended when the session closed: 19 groups
       passed by then, among them rebuilt, electrical, crossings, equiv and antenna; slack failed on setup -0.035 ns
       (1 endpoint), hold -0.027 ns fast (2 A_BIST_ADDR pins) and shift setup -0.029 ns (3 scan enable pins)
     - -0.035
     -
     - -0.027 (fast)
     -
     - not reported
     -
     - routing.rst
   * - eco5-1 to eco5-8
     - trials of flow/eco_last.tcl as it then stood, in a folder beside the build: on rec-14's detailed route (eco5-1),
       first round (eco5-2 to eco5-4) and second round (eco5-5 to eco5-8); each stop and its mending is in the
       record; eco5-8 brought the second round's three sign-off misses to +0.060 ns setup and +0.050 ns hold on
       estimates, stopped before its route
     - +0.060 (estimates, eco5-8)
     -
     - +0.050 (fast, the rounds' view, eco5-8)
     -
     - not routed
     -
     - routing.rst
   * - rec-14
     - main's layout from an empty build folder on a new machine: ``make eco`` at cfbfdf7 (repeating rec-13 through
       the second ECO round), the third ECO round of a025c30, the reconnect stage of e14a98c for the five trunk nets
       that the round's route left open, and ``make handoff-views``
     - +0.001092 (signoff-16)
     -
     - +0.047795 (fast, signoff-16)
     - 0
     - 0 violations; 0 nets over the antenna ratio; 0 open nets
     - 1,805,300 um2 of cells (signoff-16)
     - routing.rst
   * - signoff-15
     - sign-off of rec-14's third round at b31a0e0: SIGNOFF FAIL, 28 passed; routing, LVS and parasitics failed on
       five open core_clk trunk nets and 8 minimum-area markers on them
     - +0.006401
     -
     - +0.000894
     -
     - 5 opens, 8 minimum-area markers
     -
     - signoff.rst
   * - signoff-16
     - sign-off of rec-14 with its open nets routed again, at 8153b3b: SIGNOFF PASS, 31 passed, in both modes at the
       slow, typical and fast corners; workload power 57.1 mW
     - +0.001092
     -
     - +0.047795
     -
     - 0
     - 1,805,300 um2 of cells
     - signoff.rst
   * - own-14
     - the project's own checks on rec-14 beside signoff-16: all pass and their spoiled inputs fail, except the clock
       report: macro clock lead over its band at 3 banks (slow, up to 1.022 ns) and 8 banks (fast, up to 0.504 ns)
     -
     -
     -
     -
     -
     -
     - signoff.rst
   * - rec-15
     - run of record of main at 5ae3104: one ``make signoff`` on a clean clone, 4 h 23 min; every stage equals
       rec-14's, the same five open trunk nets routed again by the reconnect stage; ``make`` exits with an error on
       the clock report alone
     - +0.001092 (signoff-17)
     -
     - +0.047795 (fast, signoff-17)
     - 0
     - 0 violations; 0 nets over the antenna ratio; 0 open nets
     - 1,805,320 um2 of cells (signoff-17)
     - routing.rst
   * - signoff-17
     - sign-off step of rec-15: SIGNOFF PASS, 30 passed (lock not applicable in the clone), in both modes at the
       slow, typical and fast corners; workload power 57.1 mW; every figure equals signoff-16's
     - +0.001092
     -
     - +0.047795
     -
     - 0
     - 1,805,320 um2 of cells
     - signoff.rst
   * - own-15
     - the project's own checks of rec-15: all pass and their spoiled inputs fail, except the clock report: macro
       clock lead over its band at 3 banks (slow, up to 1.022 ns) and 8 banks (fast, up to 0.504 ns)
     -
     -
     -
     -
     -
     -
     - signoff.rst
