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
layout itself passes each of them. Those rows are removed. The timing items that fail, with the run's figures:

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
