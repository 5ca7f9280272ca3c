Sign-off
========

signoff-1
---------

The first full run, ``signoff run signoff/sfn_echo.toml -j 14 --record``, on the routed database and GDS of route-6
(RTL of commit ac1f451; flow as committed, except that fill and late cells were not yet connected to the supplies). The tool's lines, in the
order they finished::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  bench        16 of 16 items passed, 81 s
    PASS  structure    7 of 7 items passed, 91 s
    PASS  placement    3 of 3 items passed, 137 s
    FAIL  antenna      0 of 1 items passed, 243 s
    PASS  coverage     4 of 4 items passed, 251 s
    PASS  crossings    9 of 9 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 375 s
    FAIL  grid         6 of 7 items passed, 404 s
    PASS  macros       11 of 11 items passed, 483 s
    PASS  parasitics   3 of 3 items passed, 595 s
    FAIL  electrical   7 of 19 items passed, 597 s
    FAIL  slack        32 of 39 items passed, 631 s
    PASS  corners      12 of 12 items passed, 635 s
    PASS  gatesim      22 of 22 items passed, 1066 s
    PASS  exceptions   3 of 3 items passed, 1328 s
    FAIL  clocks       20 of 22 items passed, 1330 s
    PASS  constrained  19 of 19 items passed, 1330 s
    PASS  sdc          24 of 24 items passed, 1334 s
    PASS  mutants      2 of 2 items passed, 1347 s
    PASS  power        5 of 5 items passed, 1478 s
    ERROR ir           0 of 1 items passed, 1479 s
    FAIL  routing      4 of 7 items passed, 1605 s
    PASS  rtl          6 of 6 items passed, 1707 s
    FAIL  lvs          10 of 11 items passed, 2407 s

What failed, and why
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -2.112 ns (func, slow; 182 endpoints, 85.3 ns in all); hold -0.161 ns slow, -0.201 ns typical,
       -0.194 ns fast (8, 15 and 53 endpoints)
     - Setup: the accumulator's read register, bank mux and 32-bit add inside the congested channel, which met
       timing at placement. Hold: A_BIST_BM and A_BIST_DIN of the accumulator banks, clocked by A_BIST_CLK on the
       register tree without a lead, after routing lengthened the clock. No repair after routing ran.
   * - electrical
     - 316 pins over slew and 242 over capacitance at the slow corner (worst place31691/A 5.92 ns, place31692/X
       794 fF); 9 SRAM inputs over 0.38 ns at the fast corner
     - Long nets from the placement repair; no repair after global routing.
   * - clocks
     - one clock pin at 279 ps at the typical corner (u_accumulator.bist_read_data[132]/CLK) against 150 ps
     - a leaf in the congested accumulator channel
   * - antenna
     - 372 nets, worst ratio 229 against 200
     - antenna repair left out of this pass
   * - grid
     - 880,568 supply pins on no net (fill cells, and cells added after the grid stage)
     - the flow did not connect them; global_connect now runs after fill and in the final stage. On a copy of the
       routed database with that connection, ``signoff run --only grid`` passes 7 of 7 (fix-1).
   * - ir
     - error: 3,964 cells without a supply net
     - the same cause as grid; ir passes on the connected copy (fix-1)
   * - routing
     - 4 supply shorts, 10 Metal4 shorts and 6 TopMetal1 spacing violations
     - the detailed router's last violations at the top edge of accumulator bank 3
   * - lvs
     - 2 shorts, VDD and VSS each to a signal net
     - the same supply shorts as routing


What was not run
----------------

The DRC deck was still running (three of its six rule groups finished, after 40 minutes) when the session had to end, so the run
was stopped before drc, goals, levels, faults and record reported, and it gave no verdict and wrote no
runs/signoff.csv. DRC of the routed GDS, the goals (checked in the bench run: 19,244, 3 and 8 cycles) and the
record are left for the next ``make signoff``.

fix-1
-----

The supply connection that signoff-1 missed is now in the flow: global_connect after the fill and again in the
final stage. We ran the final stage once more on a copy of the routed database, which connects the fill and late
cells and changes no geometry, and ran ``signoff run --only grid,ir`` on that copy::

    PASS  grid         7 of 7 items passed, 169 s
    PASS  ir           2 of 2 items passed, 951 s
            note: static, with ideal supplies: VSS over its 96 pin shapes on TopMetal1; VDD over its 93 pin shapes on TopMetal1

A full run on a database rebuilt by ``make signoff`` must confirm both.

signoff-2
---------

``signoff run signoff/sfn_echo.toml -j 12 --out build/signoff/sfn_echo --record`` on the layout of route-11
(detailed routing without the ECO, ``make final FINAL_FROM=5_2_route``), with the pending list of signoff-1. The
tool's own lines, as far as they had reported when this record was written::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 78 s
    PASS  bench        16 of 16 items passed, 89 s
    PASS  coverage     4 of 4 items passed, 177 s
    FAIL  antenna      1 of 2 items passed, 233 s
            fail pending/*: nothing fails under the pending row sfn_echo:antenna: remove the row
    PASS  placement    3 of 3 items passed, 245 s
    PASS  crossings    9 of 9 items passed, 266 s
    PASS  equiv        6 of 6 items passed, 353 s
    FAIL  grid         7 of 8 items passed, 449 s
            fail pending/*: nothing fails under the pending row sfn_echo:grid: remove the row
    PASS  parasitics   3 of 3 items passed, 563 s
    PASS  corners      12 of 12 items passed, 587 s
    PASS  macros       11 of 11 items passed, 1055 s
    PASS  gatesim      22 of 22 items passed, 1203 s
    PASS  exceptions   3 of 3 items passed, 1250 s
    PASS  constrained  19 of 19 items passed, 1250 s
    PASS  sdc          24 of 24 items passed, 1263 s
    PASS  mutants      2 of 2 items passed, 1430 s
    PASS  power        5 of 5 items passed, 1520 s
    FAIL  routing      6 of 7 items passed, 1608 s
            fail pending/*: nothing fails under the pending row sfn_echo:routing: remove the row
    PASS  rtl          6 of 6 items passed, 1692 s
    FAIL  ir           2 of 3 items passed, 1958 s
            fail pending/*: nothing fails under the pending row sfn_echo:ir: remove the row
    PASS  lvs          11 of 11 items passed, 2368 s

The DRC deck was still running (four rule groups, none finished) when the session had to end, so drc, goals,
levels, faults, clocks and record had not reported; the run gave no verdict and wrote no runs/signoff.csv.

antenna, grid, routing and ir fail only because signoff-1's pending rows for them no longer match a miss: the
layout itself passes each of them. Those rows are removed. The timing items that fail, with the run's figures::

    fail setup/func/slow_1p08V_125C: -2.0908 ns (at least 0), u_accumulator.bist_read_data[85]$_DFF_PN0_/Q to
         u_accumulator.copy_data[46]$_DFF_PN0_/D; 228 of 25287 endpoints miss, by 101.3 ns in all
    fail hold/func/fast_1p32V_m40C: -0.037875 ns (at least 0), u_bist.macro_mask[38]$_DFF_PN0_/Q to
         u_accumulator.g_bank[2].u_bank.u_macro/A_BIST_BM[38]; 4 of 24303 endpoints miss
    fail slew/func/slow_1p08V_125C: 138 pins over; worst _159149_/A 3.202 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 136 pins over; worst u_accumulator.bist_read_data[191]$_DFF_PN0_/Q
         499.9 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 5 pins over; worst u_extractor.g_bank[0].u_bank.u_macro/A_DIN[15] 0.5464 ns
         (at most 0.476)

The same misses appear in the shift mode. Setup and the electrical misses sit on the accumulator read registers,
whose outputs run to the bank mux, the copy path and the BIST read mux; the ECO stage repaired them on the same
parasitics (eco-1) but its route did not converge. The new pending rows carry these figures.

drc-2
-----

``signoff run signoff/sfn_echo.toml --only drc -j 4 --out <own folder>`` on the same layout as signoff-2, to see
the DRC deck finish. The main deck and four of the six extra rule groups finished with one rule broken::

    wells.lyrdb: 183 markers, all NW.b1 (Min. PWell width between NWell regions (different net) is 1.8 um)
    front, back, extra1, extra2, extra3, extra5: 0 markers
    extra0, extra4: still running after 2 h 15 min, stopped

The markers fall in three groups, which we took apart on the GDS that the deck read (drc/checked.gds) with clips of
each SRAM run through the same wells deck (nwell-1):

.. list-table::
   :header-rows: 1

   * - Group
     - Markers
     - What the deck sees
   * - inside pilot bank 0
     - 130
     - strips 1.66 um wide at a 2.81 um pitch between floating NWell fingers of the SRAM array
   * - right edge of accumulator banks 1 and 3
     - 52
     - the SRAM's edge NWell 1.76 um from the NWell of the first filler cells
   * - below pilot bank 0
     - 1
     - the SRAM's bottom NWell 1.775 um from the NWell of the row below

In that GDS the ten SRAMs are black boxes: their outlines hold NWell, Metal4 pins and some of their Metal1 to
Metal3, but no active area, poly, contacts or Via1 to Via3, so no NWell of theirs reaches a tap and the deck treats
each as a net of its own. Only pilot bank 0 kept most of its array NWell (32,031 of the kit's 35,883 um2); the
other SRAMs kept their outer NWell. The streamed 6_final.gds, which holds the kit's SRAM layouts, gives no marker
under the same deck on the full die (1124 s), nor do its clips. We therefore list drc as an item of the tool
(signoff/pending). Clearance from the SRAM edges that would hold even against floating SRAM NWell is 2.04 um at the
sides (first cell at x 1926.24 beside banks 1 and 3, tested by moving those cells one site) and one free row below
pilot bank 0 (tested); the next floorplan takes both.

signoff-3
---------

``signoff run signoff/sfn_echo.toml -j 12 --record`` on the layout of eco-3 (the first ECO round on route-11,
``5_3_eco``). The tool's lines up to LVS::

    PASS  lock, design, size, structure, bench (16 of 16, runs 83 s), placement, coverage
    FAIL  antenna      0 of 1 items passed, 200 s
            fail nets: 20 nets break an antenna rule: _033708_ on Metal4 at _248438_/D (ratio 303.20, at most 200.00),
            net37138 on Metal4 at fanout34061/A (ratio 520.56, at most 200.00), ... and 17 more
    PASS  grid, crossings, equiv, macros, parasitics, corners, gatesim (22 of 22), exceptions, constrained, sdc,
          power, mutants, routing, rtl, ir, lvs (11 of 11)
    OPEN  electrical   7 of 19 items passed, 774 s
            fail slew/func/slow_1p08V_125C: 60 pins over; worst u_pilot_store.g_bank[1].u_bank.u_macro/A_BIST_DIN[22]
                 1.375 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 68 pins over; worst u_accumulator.bist_read_data[180]$_DFF_PN0_/Q
                 386.1 fF (at most 300)
    OPEN  slack        34 of 39 items passed, 936 s
            fail setup/func/slow_1p08V_125C: -0.28561 ns (at least 0), u_accumulator.bist_read_data[70]$_DFF_PN0_/Q to
                 u_accumulator.copy_data[46]$_DFF_PN0_/D; 22 of 25287 endpoints miss, by 2.758 ns in all
            fail hold/func/fast_1p32V_m40C: -0.052865 ns (at least 0), u_bist.macro_data[5]$_DFF_PN0_/Q to
                 u_accumulator.g_bank[3].u_bank.u_macro/A_BIST_DIN[5]; 3 of 24303 endpoints miss
    FAIL  clocks       20 of 22 items passed, 1209 s
            fail slew/func/typ_1p20V_25C: 283 ps (at most 150), u_correlator.drain_pass[2]$_DFFE_PN0N_/CLK;
                 26 of 11800 pins over

The first ECO round took setup from -2.091 to -0.286 ns and the slow-corner slew and capacitance misses from 138 and
136 pins to 60 and 68. The repair's own estimate had been +0.010 ns: its new buffers were timed on estimated wires,
and the second round's extraction of this layout read -0.286 ns and -0.053 ns hold, the same as sign-off to the
picosecond. The clock slew miss is a leaf net of the register tree whose driver sits below accumulator bank 2 and
whose seven flops lie in the channel above it, so the leaf wire crosses the bank (x 507 to 663, y 1179 to 1436).
The extra DRC rule groups ran for over two hours here as in drc-2.

signoff-4
---------

``signoff run signoff/sfn_echo.toml -j 12 --record`` on the layout of eco-4 (two ECO rounds on route-11), with the
extra DRC rule groups left out (``[decks] extra_rules = false``) and the pending list written from the second ECO
round's own extraction and signoff-3. The tool's lines::

    PASS  lock, design, size, structure, bench (16 of 16), coverage, crossings, grid, equiv, placement, macros,
          parasitics, corners, gatesim (22 of 22), exceptions, constrained, sdc, power, mutants, rtl, ir
    OPEN  antenna      0 of 1 items passed, 262 s
            fail nets: 19 nets break an antenna rule: _033708_ on Metal4 at _248438_/D (ratio 303.20, at most 200.00),
            net37138 on Metal4 at fanout34061/A (ratio 520.56, at most 200.00), ... and 16 more
    OPEN  electrical   9 of 19 items passed, 656 s
            fail slew/func/slow_1p08V_125C: 47 pins over; worst place23721/A 2.92 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 64 pins over; worst u_accumulator.bist_read_data[142]$_DFF_PN0_/Q
                 357.3 fF (at most 300)
            fail slew/func/typ_1p20V_25C: 3 pins over; worst u_extractor.g_bank[0].u_bank.u_macro/A_DIN[15] 0.5464 ns
    OPEN  slack        38 of 39 items passed, 672 s
            fail setup/func/slow_1p08V_125C: -0.26156 ns (at least 0), u_accumulator.bist_read_data[70]$_DFF_PN0_/Q to
                 u_accumulator.copy_data[46]$_DFF_PN0_/D; 23 of 25287 endpoints miss, by 2.553 ns in all
    OPEN  clocks       20 of 22 items passed, 1757 s
            fail slew/func/typ_1p20V_25C: 283.01 ps (at most 150), u_correlator.drain_pass[2]$_DFFE_PN0N_/CLK
    FAIL  routing      5 of 6 items passed, 2430 s
            fail rules/Metal_Spacing/TopMetal1: 1 in routing/violations.txt: VSS and net32726 at 1380.940 1182.150 um

Hold now passes at every corner in both modes, and the second round took the slow-corner electrical misses from
60 and 68 pins to 47 and 64. Setup moved only from -0.286 to -0.262 ns: the round's repair read +0.023 ns on its
own estimate of the 15 new buffers' wires, and the routed wires of those nets undo most of it. The routing check
found one TopMetal1 spacing violation against a VSS strap that the router's own check did not report; it was not in
the pending list, so the run fails on it, and it now has a row. The rest of the run::

    PASS  lvs          11 of 11 items passed, 2969 s
    OPEN  drc          3 of 5 items passed, 3123 s
            fail rule/NW.b1: 53 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
                 at (1924.64, 1767.87) in sfn_echo, (1924.64, 1738.80) in sfn_echo, ... and 50 more
            fail rule/TM1.b: 1 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.' at (1380.94, 1182.15)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sfn_echo (not signed off): 23 passed; failed: routing; open: antenna, drc, slack, clocks,
          electrical; not applicable: frozen, rebuilt, levels, faults, record

The run took 52 minutes. The NW.b1 markers are groups 1 and 2 of drc-2 (the right edges of accumulator banks 1
and 3, and the row below pilot bank 0); this time the deck's GDS held no array NWell inside pilot bank 0, so group
3 did not appear. The TM1.b marker is the routing miss above. The kit's wells rules on the streamed GDS of this
layout find no marker (wells-1, ``make wells-check``, 19 minutes on one thread). runs/signoff.csv holds this run's
figures.

The project's own checks on the same layout, with signoff-4's SPEF for the clock report (own-4):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan-check-routed
     - 35 passed, 0 failed
   * - targets-check
     - 9 passed, 0 failed
   * - scan-sim
     - SCAN PASS 8 chains, 550 s
   * - wells-check
     - no marker (wells-1)
   * - clock-report
     - slow 18 passed (lead 0.765 to 0.886 ns); fast 14 passed, 4 failed (residual banks 0.411 to 0.413 ns)

The failing runs of these checks (-bad targets) ran on eco-3's layout in this pass (floorplan, targets, scan) and on
a spoiled GDS (wells), and each failed as it must.

signoff-5
---------

``signoff run signoff/sfn_echo.toml -j 4 --record`` on the same layout as signoff-4 (eco-4), after the pending list
gained its routing row and the bench its stopped-clock core reset (mutants-5). It ran from a second checkout of the
same commit, with the layout files copied in, while the third ECO round used the other cores. The tool's lines::

    PASS  lock, design, structure, size, equiv, crossings, placement, coverage, grid, parasitics, corners, lvs,
          bench (16 of 16), exceptions, constrained, sdc, macros, power, gatesim (22 of 22), ir, rtl, mutants
    OPEN  electrical   9 of 19 items passed, 1196 s
    OPEN  slack        38 of 39 items passed, 1235 s
    OPEN  antenna      0 of 1 items passed, 1395 s
    OPEN  clocks       20 of 22 items passed, 3048 s
    OPEN  drc          3 of 5 items passed, 3263 s
    OPEN  routing      5 of 6 items passed, 3642 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN sfn_echo (not signed off): 23 passed; open: routing, antenna, drc, slack, clocks, electrical;
          not applicable: frozen, rebuilt, levels, faults, record

Every miss is now a listed row, so the verdict is OPEN rather than FAIL. The figures are those of signoff-4 to the
digit (setup -0.26156 ns, hold +0.022286 ns, 19 antenna nets, 53 NW.b1 and one TM1.b marker, 26 clock pins at
283 ps), and runs/signoff.csv did not change. The run took 75 minutes on four cores. The gate-level runs of the bench
passed with the new stopped-clock reset on the netlists.

signoff-6
---------

``signoff run signoff/sfn_echo.toml -j 11 --record`` on route-13, the detailed route of the fenced floorplan with no
ECO round (final views written with ``FINAL_FROM=5_2_route``), from a second checkout of commit 02c58c4 with the
layout files copied in. It took 34 minutes. The tool's lines::

    PASS  design, size, structure, bench (16 of 16), crossings, equiv, placement, grid, parasitics, corners,
          exceptions, constrained, sdc, macros, gatesim (22 of 22), power, mutants, rtl, ir, lvs, goals, faults
    ERROR rebuilt      0 of 1 items passed: there is no file build/sfn_echo/handoff/sfn_echo.lef
    FAIL  antenna      1 of 2 items passed: nothing fails under the pending row sfn_echo:antenna: remove the row
    FAIL  routing      6 of 7 items passed: nothing fails under the pending row sfn_echo:routing: remove the row
    FAIL  drc          3 of 4 items passed: nothing fails under the pending row sfn_echo:drc: remove the row
    OPEN  coverage     1 of 2 items passed (the synchroniser delay run at seed 2, sync-1)
    OPEN  electrical   7 of 19 items passed
    OPEN  slack        36 of 39 items passed
    OPEN  clocks       20 of 22 items passed
    SIGNOFF FAIL sfn_echo (not signed off): 22 passed; failed: routing, antenna, drc, rebuilt;
          open: coverage, slack, clocks, electrical

The fence and the cut rows cleared three classes at once: the sign-off deck finds no NW.b1 and no TM1.b marker,
the router's own check and sign-off's find no routing violation, and no net is over the antenna ratio. The FAIL
verdict comes from those three pending rows, under which nothing failed any more (now removed), and from the hand-off
views, which the run did not build. Setup is worse than on eco-4: the copy path from the read registers through the
rounding to copy_data misses by 1.286 ns, where global routing had read -0.569 ns::

    fail setup/func/slow_1p08V_125C: -1.2857 ns (at least 0), u_accumulator.bist_read_data[163]$_DFF_PN0_/Q to
      u_accumulator.copy_data[95]$_DFF_PN0_/D; 52 of 25287 endpoints miss, by 14.3 ns in all
    fail hold/func/fast_1p32V_m40C: -0.016809 ns (at least 0), u_bist.macro_data[0]$_DFF_PN0_/Q to
      u_extractor.g_bank[2].u_bank.u_macro/A_BIST_DIN[0]; 2 of 24303 endpoints miss
    fail slew/typ_1p20V_25C: 164.14 ps (at most 150), u_pilot_fifo.storage[444]$_DFFE_PN0P_/CLK; 1 of 11800 pins over

On the worst path the read register drives 296 fF (1.58 ns), and the last rounding gate, a sg13g2_a221oi_1, drives
171 fF (2.62 ns) to a placement buffer that stayed at the copy register's old place when place-9 moved the register.
The flow now moves such buffers with the register (commit b8f07c8); that has not been run as a stage yet.

The project's own checks ran on the same layout from the same checkout (``make -k`` with each target named):
floorplan-check-routed 35 passed, targets-check 9 passed (no 2048x64 in netlist, DEF or GDS, placed utilization
0.6315), wells-check found no marker in the streamed GDS, scan-sim gave SCAN PASS on all 8 chains, and each -bad
target failed as it must. clock-report read the macro clock lead at 0.693 to 1.073 ns slow and
0.280 to 0.471 ns fast (clock-6, runs/clock_tree.rst). A first ``make -k own-checks`` in that checkout began to rebuild
synthesis, because the placed-design check depends on the flow's stages and the copied layout has no stage stamps;
it was stopped by its process group before it wrote anything that the sign-off run read.

.. list-table:: Sign-off by violation class, before and after the fence
   :header-rows: 1

   * - Class
     - signoff-5 (eco-4, two ECO rounds)
     - signoff-6 (route-13, no ECO)
   * - Setup WNS, slow (ns)
     - -0.262, 23 endpoints
     - -1.286, 52 endpoints
   * - Hold WNS (ns)
     - +0.022
     - -0.017 at the fast corner, 2 endpoints
   * - Slew, slow corner (pins over)
     - 47
     - 153
   * - Capacitance, slow corner (pins over)
     - 64
     - 61
   * - Register clock pins over 150 ps (typical)
     - 26, worst 283 ps
     - 1, 164 ps
   * - Antenna nets
     - 19
     - 0
   * - Routing violations
     - 1 (TopMetal1 spacing)
     - 0
   * - DRC markers
     - 53 NW.b1, 1 TM1.b
     - 0
   * - LVS, IR drop, grid
     - pass
     - pass

signoff-7
---------

signoff-7 was the sign-off step of rec-2's ``make signoff`` at commit 48c4beb (``signoff run -j 12``). Every check
that reads the layout's netlist ended in error, because the netlist did not parse::

    ERROR equiv        0 of 1 items passed, 59 s
            error run: yosys exited with 1: .../layout/final.v:93047: ERROR: syntax error, unexpected TOK_CONS
    ERROR rtl, structure, crossings, power, ir
    PASS  design, size, bench (16 of 16), coverage (4 of 4)
    OPEN  rebuilt      0 of 3 items passed

Line 93047 is ``sg13g2_antennanp 5_2_diode_1_0 (.A(net31636));``, one of 215 diodes that the antenna rounds named
after their stage. A name that starts with a digit is no Verilog identifier, and OpenROAD's netlist writer does not
escape it. The scan shift simulation of the own checks failed on the same line. The run was stopped after 8 minutes,
since the timing, layout and gate-level checks that remained would have read the same netlist; the final stage now
gives such cells a prefix, and signoff-8 ran on the result (rec-3). The coverage check passed here with the bench's
4-cycle bound (lines 100%, branches 99.5%).

signoff-8
---------

``signoff run signoff/sfn_echo.toml -j 12`` on rec-3, the run of record's final views at commit c685de4, whose
views/ hold rec-3's abstract and timing models. The tool's lines::

    PASS  design, size, structure, bench (16 of 16), crossings, coverage (4 of 4), equiv (6 of 6), grid,
          parasitics, corners, placement, gatesim (22 of 22), constrained, exceptions, macros, sdc, power,
          mutants, routing, rtl, ir
    FAIL  rebuilt      3 of 4 items passed: nothing fails under the pending row sfn_echo:rebuilt: remove the row
    FAIL  clocks       22 of 23 items passed: nothing fails under the pending row sfn_echo:clocks: remove the row
    FAIL  antenna      0 of 1 items passed: 4 nets break an antenna rule
    OPEN  electrical   9 of 19 items passed
    OPEN  slack        34 of 39 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    FAIL  record       16 of 18 items passed: setup_slack_ns -0.67284, recorded as -1.2857; excepted_endpoints
          29354, recorded as 29352
    SIGNOFF FAIL sfn_echo (not signed off): 25 passed; failed: antenna, clocks, rebuilt, record; open: slack,
          electrical; not applicable: lock, frozen, levels

It took 41 minutes. The record check fails because the figures moved from signoff-6's, which runs/signoff.csv holds;
the run did not record them, so the file stays as it is and the check has a pending row until a run of record
records.

The project's own scripts ran beside it on rec-3 (own-8, ``make -k -j 3``, 12 minutes): scan-sim gave SCAN PASS on
all 8 chains, floorplan-check-routed 35 passed on the database and on the DEF, targets-check 9 passed (no 2048x64 in
netlist, DEF or GDS, placed utilization 0.6326), xprop PASS, and clock-report passed both corners (clock-8). On
rec-2 (own-7) wells-check found no marker in the GDS, which the renaming leaves as it was, and withdrawn-check,
xprop-bad, targets-check-bad, wells-check-bad and floorplan-check-routed-bad failed their spoiled inputs as they
must. scan-sim failed there on the netlist's names, so scan-sim-bad did not run as it should, and neither it nor
clock-report-bad ran on rec-3.

The rebuilt and clocks rows are removed, since nothing fails under them: the committed abstract and timing models
equal the rebuilt ones, and no register clock pin is over its slew limit. The antenna nets now have a pending row.
Setup improved from -1.286 ns (signoff-6, no ECO) to -0.673 ns, but the ECO's repair had read +0.101 ns on its
estimates for the changed nets::

    fail setup/func/slow_1p08V_125C: -0.67284 ns (at least 0), u_accumulator.copy_round_shift[12]$_DFF_PN0_/Q to
      u_accumulator.copy_data[116]$_DFF_PN0_/D; 35 of 25287 endpoints miss, by 10.5 ns in all
    fail hold/func/fast_1p32V_m40C: -0.085359 ns (at least 0), u_accumulator.copy_shift[51]$_DFFE_PN0P_/Q to
      u_accumulator.copy_round_shift[15]$_DFF_PN0_/D; 6 of 24303 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_accumulator.copy_round_shift[12]$_DFF_PN0_/Q 740.7 fF

The copy pass's per-bank shift register drives the rounding of all 32 bits of its bank's copy word, and at 741 fF
its one flop is both the worst setup start and the worst capacitance pin. The fix is a copy of the register per group
of bits, or a buffer tree that the repair sees on the extracted wire; neither ran in this pass.

.. list-table:: Sign-off by violation class
   :header-rows: 1

   * - Class
     - signoff-5 (eco-4, earlier floorplan, two ECO rounds)
     - signoff-6 (route-13, fence, no ECO)
     - signoff-8 (rec-3, fence, one ECO round)
   * - Setup WNS, slow (ns)
     - -0.262, 23 endpoints
     - -1.286, 52 endpoints
     - -0.673, 35 endpoints
   * - Hold WNS (ns)
     - +0.022
     - -0.017 fast, 2 endpoints
     - -0.085 fast, 6 endpoints; -0.002 typical, 1
   * - Slew, slow corner (pins over)
     - 47
     - 153
     - 45
   * - Capacitance, slow corner (pins over)
     - 64
     - 61
     - 6
   * - Register clock pins over 150 ps (typical)
     - 26
     - 1
     - 0
   * - Antenna nets
     - 19
     - 0
     - 4
   * - Routing violations
     - 0
     - 0
     - 0
   * - DRC markers
     - 1 (TM1.b), NW.b1 listed
     - 0
     - 0

signoff-9
---------

``make signoff`` ran ``signoff run signoff/sfn_echo.toml -j 12 --record`` as its sign-off step on rec-4 (commit
2a2e5e8), in 40 minutes. The tool's lines::

    PASS  design, size, structure, bench (16 of 16), crossings, equiv (6 of 6), coverage (4 of 4), placement, grid,
          parasitics, corners, gatesim (22 of 22), macros, exceptions, constrained, clocks (22 of 22), sdc, power,
          routing, mutants, rtl, ir, lvs (11 of 11), drc (3 of 3), goals, faults (3 of 3)
    FAIL  rebuilt      1 of 3 items passed
    FAIL  antenna      1 of 2 items passed: nothing fails under the pending row sfn_echo:antenna: remove the row
    OPEN  electrical   15 of 19 items passed
    OPEN  slack        34 of 39 items passed
    FAIL  record       0 of 1 items passed: nothing fails under the pending row sfn_echo:record: remove the row
    SIGNOFF FAIL sfn_echo (not signed off): 26 passed; failed: antenna, rebuilt, record; open: slack, electrical

The three failures are bookkeeping. No net is over the antenna ratio, and the record check wrote the run's figures
to runs/signoff.csv (``--record``), so both pending rows are removed. The rebuilt check finds the abstract equal and
1,383 and 1,500 entries of the fast and slow timing models changed, since views/ hold rec-3's; the views of the run
that closes are committed after it, and a row says so until then. What stays open::

    fail setup/func/slow_1p08V_125C: -0.15935 ns (at least 0), u_accumulator.bist_read_data[137]$_DFF_PN0_/Q to
      u_accumulator.copy_data[78]$_DFF_PN0_/D; 1 of 25287 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.012212 ns (at least 0), u_accumulator.write_data[61]$_DFF_PN0_/Q to
      u_accumulator.g_bank[0].u_bank.u_macro/A_DIN[61]; 1 of 24303 endpoints miss
    fail slew/func/slow_1p08V_125C: 4 pins over; worst wire37761/A 2.713 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst place32555/X 332.4 fF (at most 300)

The setup path is one read register whose output buffer, ``place32555`` (sg13g2_buf_1), drives 332 fF at 2.10 ns of
slew; it is also the worst capacitance pin. The hold miss is an SRAM data input: the bank's hold time at the fast
corner is 0.350 ns and its clock leads the register by 0.237 ns, so the write register's 0.151 ns falls 0.012 ns short.
The ECO round had read +0.050 ns of hold at the fast corner on its estimates, with three new delay stages of its own on
the accumulator banks' clock branch among the estimated nets. Both are what a second round on the routed wires repairs,
and the flow now runs one (rec-5).

.. list-table:: Sign-off by violation class
   :header-rows: 1

   * - Class
     - signoff-8 (rec-3, one ECO round)
     - signoff-9 (rec-4, one ECO round)
   * - Setup WNS, slow (ns)
     - -0.673, 35 endpoints
     - -0.159, 1 endpoint
   * - Hold WNS (ns)
     - -0.085 fast, 6 endpoints; -0.002 typical, 1
     - -0.012 fast, -0.011 typical, 1 endpoint
   * - Slew, slow corner (pins over)
     - 45
     - 4
   * - Capacitance, slow corner (pins over)
     - 6
     - 3
   * - Slew and capacitance, typical and fast corners
     - 33 slew pins
     - 0
   * - Register clock pins over 150 ps (typical)
     - 0
     - 0
   * - Antenna nets
     - 4
     - 0
   * - Routing violations
     - 0
     - 0
   * - DRC markers
     - 0
     - 0

The project's own checks ran as ``make signoff``'s own-check step on rec-4 (own-9), on signoff-9's parasitics where
they need them:

.. list-table:: own-9
   :header-rows: 1

   * - Check
     - Result on rec-4
     - Its spoiled input
   * - xprop
     - XPROP PASS
     - both mutants fail (an AHB state and an interrupt enable without reset)
   * - withdrawn-check
     - 5 passed, 0 failed
     - fails without the memory list's filter
   * - floorplan-check-routed
     - 35 passed, 0 failed, on the routed database and on the DEF
     - swapped scan inputs, a scan enable from test_mode, a chain ending on a synchroniser stage, a chain off its
       clock and a bank a row below the top edge each fail
   * - clock-report
     - 18 and 18 passed (slow, fast); core_clk skew 0.714 and 0.337 ns, macro clock lead 0.792 to 0.856 and 0.324
       to 0.387 ns
     - a design without its tree and a late macro clock (-0.490 ns lead) fail
   * - targets-check
     - 9 passed, 0 failed; placed utilization 0.6328, no 2048x64 in netlist, DEF or GDS
     - the withdrawn macro fails in the DEF, the netlist and the GDS
   * - scan-sim
     - SCAN PASS on 8 chains, 0 mismatches, 492 s
     - two swapped chains fail both the link and the shift check

With rec-4's timing models copied into views/ (the abstract was already equal), ``signoff run signoff/sfn_echo.toml
--only rebuilt`` on rec-4's build passes (rebuilt-9)::

    PASS  rebuilt      3 of 3 items passed, 0 s
            pass views/sfn_echo.lef: equals build/sfn_echo/handoff/sfn_echo.lef
            pass views/sfn_echo_fast.lib: 0 entries differ from build/sfn_echo/handoff/sfn_echo_fast.lib
            pass views/sfn_echo_slow.lib: 0 entries differ from build/sfn_echo/handoff/sfn_echo_slow.lib

signoff-10a
-----------

A partial run on rec-5 as soon as its final views were written, ``signoff run signoff/sfn_echo.toml --only
slack,electrical,antenna -j 3`` in a clone of main at d568f8d whose build folder is rec-5's (8 minutes). Every timing,
slew, capacitance and antenna item passed; the two failures are the pending rows of signoff-9, under which nothing
failed any more::

    PASS  antenna      1 of 1 items passed, 120 s
    FAIL  electrical   19 of 20 items passed: nothing fails under the pending row sfn_echo:electrical: remove the row
    FAIL  slack        39 of 40 items passed: nothing fails under the pending row sfn_echo:slack: remove the row
    figures: period_ns=8.68 setup_slack_ns=0.1129 hold_slack_ns=0.042142

.. list-table:: Worst slack by mode and corner, signoff-10a (ns)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.113
     - +2.878
     - +3.362
     - +0.134
     - +0.079
     - +0.042
   * - shift
     - +0.598
     - +3.995
     - +5.842
     - +0.134
     - +0.078
     - +0.042

The rows were then removed and rec-5's timing models committed in views/ (7226bbb), and the full run followed
(signoff-10).

signoff-10
----------

The full run on rec-5, the command of ``make signoff``'s sign-off step, ``signoff run signoff/sfn_echo.toml -j 12
--record --out build/signoff/sfn_echo``, in a clone of main at 7226bbb whose build folder is rec-5's: views/ hold
rec-5's timing models and the pending list is empty. It took 33 minutes::

    PASS  rebuilt (3 of 3), design, size, structure, bench (16 of 16), antenna, crossings, placement, equiv (6 of 6),
          coverage (4 of 4), grid, parasitics, electrical (19 of 19), slack (39 of 39), corners, exceptions,
          constrained, clocks (22 of 22), sdc, gatesim (22 of 22), macros, power, mutants, routing, rtl, ir, lvs
          (11 of 11), drc (3 of 3), goals, faults (3 of 3)
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfn_echo: 30 passed; not applicable: lock, frozen, levels, record

Its timing figures are signoff-10a's: setup +0.113 ns and hold +0.042 ns in the worst mode and corner. The notes that
stand with the verdict: the SRAMs are black boxes to DRC and LVS (the kit's macros), the kit's extra DRC rule groups
are not run above 10,000 cells (drc-2), power leaves out glitch power since the activity comes from a run without cell
delays, IR drop is static with ideal supplies on the block's TopMetal1 pins, mutant 10 of the correlator survives
(runs/mutants.rst), and 10 of the 13 faults are planted only by a release run. The lock check is not applicable in a
clone outside the project's folder. runs/signoff.csv holds this run's figures.

.. list-table:: Sign-off by violation class
   :header-rows: 1

   * - Class
     - signoff-8 (rec-3, one ECO round)
     - signoff-9 (rec-4, one ECO round)
     - signoff-10 (rec-5, two ECO rounds)
   * - Setup WNS, slow (ns)
     - -0.673, 35 endpoints
     - -0.159, 1 endpoint
     - +0.113
   * - Hold WNS (ns)
     - -0.085 fast, 6 endpoints; -0.002 typical, 1
     - -0.012 fast, -0.011 typical, 1 endpoint
     - +0.042 fast
   * - Slew, slow corner (pins over)
     - 45
     - 4
     - 0
   * - Capacitance, slow corner (pins over)
     - 6
     - 3
     - 0
   * - Slew and capacitance, typical and fast corners
     - 33 slew pins
     - 0
     - 0
   * - Antenna nets
     - 4
     - 0
     - 0
   * - Routing violations
     - 0
     - 0
     - 0
   * - DRC markers
     - 0
     - 0
     - 0

The project's own checks ran as ``make -k own-checks`` in the same clone (own-10), beside the sign-off run, with the
hand-off SPEF for the clock report; the clock report ran again on signoff-10's own parasitics once they were written
(clock-10):

.. list-table:: own-10 and clock-10
   :header-rows: 1

   * - Check
     - Result on rec-5
     - Its spoiled input
   * - xprop
     - XPROP PASS
     - both mutants fail
   * - withdrawn-check
     - 5 passed, 0 failed
     - fails without the memory list's filter
   * - floorplan-check-routed
     - 35 passed, 0 failed, on the routed database and on the DEF
     - the five spoiled layouts each fail
   * - clock-report
     - 18 and 18 passed on the hand-off SPEF (own-10) and on signoff-10's (clock-10): core_clk skew 0.713 ns slow
       and 0.337 ns fast over all registers, 0.334 and 0.162 ns at the port registers; macro clock lead 0.792 to
       0.856 ns slow and 0.324 to 0.387 ns fast
     - a design without its tree and a late macro clock fail
   * - targets-check
     - 9 passed, 0 failed, no 2048x64 in netlist, DEF or GDS
     - the withdrawn macro fails in the DEF, the netlist and the GDS
   * - scan-sim
     - SCAN PASS on 8 chains
     - two swapped chains fail both checks
   * - wells-check
     - no marker in rec-5's GDS
     - untapped NWell 1.0 um apart breaks NW.b1

make -k own-checks ended with status 0 after 41 minutes.

signoff-11: the sign-off step of rec-6
--------------------------------------

signoff-11 is the sign-off step inside rec-6's ``make signoff`` on the clean clone of 831abb2 (runs/routing.rst),
``signoff run signoff/sfn_echo.toml -j 12 --record --out build/signoff/sfn_echo``. It started after the hand-off
views at 01:11 and took 33 minutes::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 464 s
    PASS  electrical   19 of 19 items passed, 431 s
    PASS  lvs          11 of 11 items passed, 1904 s
    PASS  drc          3 of 3 items passed, 1942 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfn_echo: 30 passed; not applicable: lock, frozen, levels, record

Every figure in its report equals signoff-10's, apart from the bench's simulation time (65 s against 75 s), and the
16 figures that it wrote to runs/signoff.csv are the same as signoff-10's. Setup is +0.113 ns at the slow corner and
hold +0.042 ns at the fast corner, with no slew, capacitance, fanout, antenna, routing or DRC miss. The notes are
signoff-10's. The lock check is not applicable in a clone outside the project's folder, and a lock-only run in the
project's folder compares it.

own-11: the own checks of rec-6
-------------------------------

The own-check step of rec-6's ``make signoff`` (``make -k own-checks`` with signoff-11's parasitics for the clock
report) ran from 01:45 to 02:26 and ended with status 0, and with it the whole ``make signoff``, 4 h 52 min after it
started::

    XPROP PASS
    withdrawn-check: 5 passed, 0 failed
    floorplan-check: 35 passed, 0 failed
    clock-report slow: 18 passed, 0 failed
    clock-report fast: 18 passed, 0 failed
    targets-check: 9 passed, 0 failed
    SCAN PASS 8 chains
    PASS wells: no marker in .../rec6/build/sfn_echo/6_final.gds

.. list-table:: own-11
   :header-rows: 1

   * - Check
     - Result on rec-6
     - Its spoiled input
   * - xprop
     - XPROP PASS
     - both mutants fail
   * - withdrawn-check
     - 5 passed, 0 failed
     - fails without the memory list's filter
   * - floorplan-check-routed
     - 35 passed, 0 failed, on the routed database and on the DEF
     - the five spoiled layouts each fail
   * - clock-report
     - 18 and 18 passed on signoff-11's parasitics: core_clk skew 0.713 ns slow and 0.337 ns fast over all
       registers, 0.334 and 0.162 ns at the port registers; macro clock lead 0.792 to 0.856 ns slow and 0.324 to
       0.387 ns fast
     - a design without its tree and a late macro clock fail
   * - targets-check
     - 9 passed, 0 failed, no 2048x64 in netlist, DEF or GDS
     - the withdrawn macro fails in the DEF, the netlist and the GDS
   * - scan-sim
     - SCAN PASS on 8 chains, 0 mismatches
     - two swapped chains fail both checks
   * - wells-check
     - no marker in rec-6's GDS
     - untapped NWell 1.0 um apart breaks NW.b1

The figures are own-10's and clock-10's to the digit, as the layout and the parasitics are the same.

release-1: the release run of 1.0
---------------------------------

release-1 is ``signoff run signoff/sfn_echo.toml -j 9 --release --out build/signoff/release`` in rec-6's checkout,
the clean clone of 831abb2, on rec-6's build. It started at 01:45, once signoff-11 had printed its verdict, and ran
beside the own checks for 54 minutes::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  coverage     4 of 4 items passed, 290 s
    PASS  mutants      2 of 2 items passed, 1772 s
    PASS  drc          3 of 3 items passed, 2107 s
    PASS  faults       13 of 13 items passed, 1136 s
            note: the project is over 3 GB, so its copies lack 42 built files of over 1 MB; a fault's needs = [paths] adds some
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS sfn_echo: 31 passed; not applicable: lock, frozen, levels

A release holds the design to its own bench alone, without the synchroniser delay runs, and there coverage is still
100% of lines and 99.5% of branches and 27 of 30 mutants are caught (20 of 20 in control logic). The kit's extra DRC
rules are left out, as a release leaves them out above 10,000 cells. Every figure of signoff-11 was repeated, the
bench's simulation time aside (64 s), and the record check found the run's figures within 2% of runs/signoff.csv,
which signoff-11 had written.

All 13 faults failed their check as they must, the ten that need the routed design among them:

.. list-table:: release-1 faults
   :header-rows: 1

   * - Fault
     - Command
     - Line that it printed
   * - xprop_state_reset
     - make xprop
     - ahb_hreadyout=x
   * - xprop_irq_enable_reset
     - make xprop
     - read of 0x004 returned
   * - withdrawn_unfiltered
     - make withdrawn-check
     - FAIL withdrawn macro is not in the memory list
   * - floorplan_swapped_scan_inputs
     - make floorplan-check-routed
     - FAIL scan chain
   * - floorplan_scan_controls
     - make floorplan-check-routed
     - FAIL scan enable
   * - floorplan_lowered_bank
     - make floorplan-check-routed
     - FAIL accumulator top row on the top edge
   * - clock_report_unbuilt
     - make clock-report-slow
     - FAIL core_clk tree
   * - clock_report_late_macro
     - make clock-report-slow
     - FAIL macro clock lead u_accumulator.g_bank[0].u_bank.u_macro
   * - targets_withdrawn_netlist
     - make targets-check
     - FAIL withdrawn macro in the netlist
   * - targets_withdrawn_def
     - make targets-check on the DEF
     - FAIL withdrawn macro in the layout
   * - targets_withdrawn_gds
     - make targets-check
     - FAIL withdrawn macro in the GDS
   * - scan_sim_swapped_chains
     - make scan-sim
     - SCAN FAIL chain 1: its last 64 bits are the pattern of chain 2
   * - wells_floating_nwell
     - make wells-check
     - FAIL wells rule NW.b1

The lock check is not applicable in a clone outside the project's folder. A lock-only run in the project's folder on
the same locked files passed (2 of 2 items).


faults-0 to faults-4: sign-off's faults in their own copies
-----------------------------------------------------------

Sign-off plants each fault in a copy of the project and runs the fault's command there. The command of the three
faults that every sign-off run plants is a make target (``make xprop`` twice and ``make withdrawn-check``). When
sign-off itself ran from the ``signoff`` recipe, the make in each copy inherited the environment of the make above
it, in which flow/flow.mk had exported SFN_BUILD as the checkout's absolute build path, and took it, since SFN_BUILD
was set with ``?=``. The faults then built in the checkout's real build folder. The two xprop faults each remove and
make again build/sfn_echo/xprop/rtl, so one could lose its folder or its log to the other, and the faults group
failed or passed by timing. rec-6 passed it. The release run of 1.0 was started from a shell (release-1), so it did
not inherit the path.

We went through every make target, stage script, check script and fault command for a build or source path taken
from the environment or written absolute:

- flow/flow.mk took SFN_BUILD and SFN_RTL from the environment (``?=``) and SFN_ROOT from the command line. All three
  are now set from the makefile's own place with ``override``, so neither the environment nor a command line that
  make passes on to a copy can move them. FINAL_FROM and REPORT_STAGE are plain assignments, which the command line
  can still set.
- checks/checks.mk (13 paths), tests/scan/scan.mk (2) and tests/xprop/xprop.mk (XPROP_RTL) used ``?=``. They are now
  plain assignments, so only a command line sets them, as the targets_withdrawn_def fault does with a relative path.
- flow/config.mk, which the synthesis step reads, used ``?=`` for SFN_BUILD and SFN_RTL. The synthesis recipe always
  passes both on the command line, so the environment never reached it, and the lines are plain assignments now.
- checks/targets.py and checks/floorplan_check.py fell back to SFN_BUILD from the environment when --build was left
  out, and the placed floorplan check in flow/flow.mk left it out. --build is now required and given by every
  target.
- tests/withdrawn_macro/check.py found the checkout through ``Path.resolve``, which follows links, and now through
  ``Path.absolute``.
- The stage scripts and checks/clock_report.tcl read SFN_ROOT and SFN_BUILD from the environment that make exports,
  which is now always the running checkout's own.
- The fault commands in signoff/sfn_echo.toml name only relative paths, and their build steps run from the copy's
  root. None names the checkout's folder.
- FLOW_HOME and PDK_ROOT still come from the environment when it sets them, since they are the machine's tool and
  kit locations. The read-back scripts in tests/integration take their paths from the environment too. They run by
  hand with the paths written out (runs/handoff.rst), and no make target or fault runs them.

make signoff-faults runs the faults group alone as make signoff runs it, from make at the sign-off count of 12
threads, with a folder of its own. make release runs the release sign-off from make.

All runs below used a fresh clone with build/ linked to a folder holding a copy of rec-6's build, as a user's
checkout would. Before and after each run we listed the real build folder with the size, modification time and
SHA-256 of each of its 355 files (sign-off's output folders aside) and compared the listings.

.. list-table:: faults-0 to faults-4
   :header-rows: 1

   * - Run
     - Commit
     - Faults group
     - Real build folder
   * - faults-0
     - 55b5477 (1.0's flow)
     - FAIL, 2 of 3: xprop_state_reset exited with 2 and did not print ``ahb_hreadyout=x``
     - 174 files written in withdrawn/ and xprop/rtl, 22 of them with new content
   * - faults-1
     - d3fd5ed
     - PASS, 3 of 3, 15 s
     - listing unchanged
   * - faults-2
     - d3fd5ed
     - PASS, 3 of 3, 16 s
     - listing unchanged
   * - faults-3
     - d3fd5ed
     - PASS, 3 of 3, 14 s
     - listing unchanged
   * - faults-4
     - d3fd5ed, with SFN_BUILD, SFN_ROOT, SFN_RTL, FINAL_ODB, SCAN_NETLIST and XPROP_RTL set in the environment to the
       real build's files or to nothing
     - PASS, 3 of 3, 17 s
     - listing unchanged

Three runs at 27dd0d0, which differs from d3fd5ed only in the global route script, also passed 3 of 3 (19 to 20 s)
with the listing unchanged.

faults-0 reproduces the failure. Its logs show the copy's make working in the checkout's folder::

    make[1]: Entering directory '/var/tmp/signoff-wtchaqhu/ft'
    iverilog ... -o /var/cache/sfn_echo/ft/build/sfn_echo/xprop/rtl/xprop.vvp ...
    xprop: FAIL, fail (/var/cache/sfn_echo/ft/build/sfn_echo/xprop/rtl)

In faults-1 to faults-4 each copy's make builds in the copy, here in faults-4 with the real build's path in its
environment::

    iverilog ... -o /var/tmp/signoff-6n84rtm0/ft/build/sfn_echo/xprop/rtl/xprop.vvp ...
    python3 /var/tmp/signoff-8twfbsq9/ft/tests/withdrawn_macro/check.py --work /var/tmp/signoff-8twfbsq9/ft/build/...

No log of faults-1 to faults-4 names the checkout's build folder. The release faults can run only in a whole
release run, since a release refuses ``--only``, so they ran from make in release-2 below.
