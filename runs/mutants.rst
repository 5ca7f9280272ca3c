Mutants
=======

mutants-1 (``signoff run --only mutants``, 450 s) caught 25 of 30 mutants over all modules, one short of the bar::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

One survivor showed a gap in the cases:

    survivor 9: rtl/integration_control.sv:136: bit 2 of open_length stuck at 0

Every case used an integration length with bit 2 clear (1, 2, 8 or 40 subframes). The stream_errors case now
integrates its three subframes with L = 7, so a wrong window ends the integration early and the reports differ.

mutants-2, after that change::

    PASS  mutants      2 of 2 items passed, 436 s
    all: 86.667 % (at least 85), 26 of 30 caught
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Survivors that remain, each still a weakness of the bench:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run catches it
   * - sync_bit stage of the request synchroniser never reset
     - the stage is loaded from the held request toggle within two cycles of reset, before any access
   * - correlator busy cleared on the first drain instead of the last
     - integration_control starts the next symbol only after the last write-back, so the early busy is never read
   * - correlator_lane difference copy never reset
     - the copy is reloaded every cycle before any pass uses it
   * - phase_cordic bit 4 of value_i inverted in the sign test
     - the test reads only the sign bit, so the mutant is equivalent, but the proof did not finish

Survivors after the coverage work
---------------------------------

We asked again of each survivor whether an input can reach it, with the mutants' own descriptions from
mutants-3, which ran on the bench before the quick cases and the meets run::

    signoff run signoff/sfn_echo.toml --only mutants -j 4 --out build/cov/mut0

    survivor 5 (all): rtl/sync_bit.sv:14: u_handshake.u_request_sync.stage is never reset
    survivor 10 (all): rtl/correlator.sv:241: 'drain_valid && drain_last' stuck at 1 as the condition of 'busy <= 1'b0;'
    survivor 21 (all): rtl/correlator_lane.sv:149: u_correlator.u_lane_even.difference_copy is never reset
    survivor 26 (all): rtl/phase_cordic.sv:57: u_tracker.u_cordic.value_i[4] inverted in 'value_i < 0'

None of them can be caught by a test that keeps to the specification:

- Survivor 5. The stages keep clocking while core_rst_n is low, and the slave holds its request toggle at 0 from
  about 3 hclk cycles into the core reset, so four core cycles later every stage is 0, as if reset. A core reset
  shorter than the specification's 260.4 ns could leave a stale 1, but it also breaks the unmutated design.
- Survivor 10. The correlator's busy is read only by integration_control in START, which is entered after RUN
  has seen the previous symbol's last write-back. By then busy is low in both versions. The same arm is the
  uncovered branch at integration_control.sv:168 in the coverage record.
- Survivor 21. The copy is loaded every cycle, and the site accumulators use it only five cycles after a pass
  starts, so the value held through a reset is never added.
- Survivor 26. A signed compare with zero reads only bit 15, so inverting bit 4 changes nothing. The proof did not
  finish within its minute.

mutants-4 ran after the quick cases, the extreme_words and doppler_saturation cases and the meets run::

    signoff run signoff/sfn_echo.toml --only mutants -j 4 --out build/cov/mut1

    PASS  mutants      2 of 2 items passed, 774 s
    all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - mutants-3
     - 26 of 30
     - 20 of 20
     - 5, 10, 21, 26
   * - mutants-4
     - 26 of 30
     - 20 of 20
     - 5, 10, 21, 26

The draw did not move, since no RTL changed. Mutant 23 (residual_rounding upper_mask bit 5 inverted) was caught
only by the 24-symbol full-scale case, and the quick case was sized so that it still is: its peak has bit 21 set
below saturation at shift 12. Seven mutants that mutants-3 recorded against fifo_full or bist are now recorded
against reset_traffic or ahb. The bar for all modules is met with no margin, so a fifth
survivor would fail it, and the four that remain cannot be answered with tests.

mutants-5
---------

Survivor 5 now has a test. The specification asserts every reset asynchronously and lets test_mode hold the reset
synchronisers transparent (sections Resets and Test), so with test_mode high a core reset must clear the core flops
and release them without a single core_clk edge. The resets run now checks this. After a core reset it writes
SITE_SEED[11] once, which leaves the request toggle at 1 in all four stages of the core's request synchroniser. It
then holds core_clk low, applies a core reset of 260.4 ns, restarts the clock and reads SITE_SEED[11], which must be
0. A stage that kept its 1 replays the write as soon as the clock returns. In function mode the two release edges of
reset_sync and the two-stage fabric flag flush such a stage before a request can be taken, which is why no earlier
run reached it.

We saw the check fail on a copy of the RTL whose request synchroniser has no reset, built with assertions off as the
mutant runs are. The previous bench passes on that copy, and the new one stops with the line that mutants-5 also
logged for mutant 5::

    ERROR   87677.7 ns: SITE_SEED after a core reset with core_clk stopped is 000000000ace1357, expected 0000000000000000

The run, 15.5 minutes on 4 cores::

    signoff run signoff/sfn_echo.toml --only lock,design,bench,coverage,mutants -j 4

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 184 s
    PASS  coverage     4 of 4 items passed, 188 s
    PASS  mutants      2 of 2 items passed, 931 s
    all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
    5,all,caught,test=resets,rtl/sync_bit.sv:14: u_handshake.u_request_sync.stage is never reset

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - mutants-4
     - 26 of 30
     - 20 of 20
     - 5, 10, 21, 26
   * - mutants-5
     - 27 of 30
     - 20 of 20
     - 10, 21, 26

Three survivors remain, and none of them changes an output for any input:

- Survivor 10. The correlator's busy is read only by integration_control in START, which is reached only after the
  last write-back of the previous symbol. That write-back comes a few cycles after busy has fallen in both versions,
  and every abort clears busy in both.
- Survivor 21. The difference copy is loaded on every core_clk edge from the dot products, which do reset. The site
  accumulators take it only for a pilot in stage 5, and the first pilot of a pass restarts them before any drain, so
  a stale copy never reaches the hold chain, even after a core reset with core_clk stopped.
- Survivor 26. A signed compare with zero reads only bit 15 of value_i, so inverting bit 4 changes nothing.

For 10 and 21 the only test left is a look at internal state. We tried checking both registers at the end of each
core reset by hierarchical reference, and sign-off's design check refuses it::

    fail bench/inside: 2 places where the bench reaches inside the design: tb/sfn_echo_tb.sv:1410 dut.u_handshake, tb/sfn_echo_tb.sv:1411 dut.u_correlator

The bench also runs on the netlists in gatesim, where those names no longer exist, so the check was not kept. The
two survivors stay within the bar, which now has one mutant of margin.

The bench runs took 95.7 s in all before the change and 94.0 s after it, each in a run of the bench alone on a
loaded machine. In the group run above they took 101 s beside the coverage and mutant builds. The lock check had
nothing to compare in this checkout and reported N/A. gatesim was not run, so the new test has not been seen on the
netlists.

gate-1: the gated RTL
---------------------

gate-1 is ``make function`` on main after the four clock gating merges and the assertion fix (commit 412f71e with
the toml change of d27d545): lock 3 of 3, design 14 of 14, bench 16 of 16 (the runs took 111 s in all), lines 100%
and branches 99.5%, mutants 27 of 30 and 19 of 20 in control logic, in 808 s at -j 8. The bench, its cases and the
limits are locked for this release, so survivors can get no new test here. Four survived:

- Survivor 4. ``copy_shift`` without its reset. It is now loaded behind its gate at every copy start, before the
  copy pass reads it, so no output can see its value after reset.
- Survivor 10. The correlator's busy flag, as in mutants-5.
- Survivor 18. ``!rst_n`` inverted in the odd lane's hold chain gate enable, which opens the gate in every cycle
  outside reset. The gate's registers keep their own next value, so only the clocking changes.
- Survivor 101 (control). The derotator's ``settled`` flag inverted. It only opens the rotation gate in the
  first cycle after reset, or in every cycle once inverted, so again only the clocking changes.

18 and 101 change the power and nothing that an output shows. Sign-off's mutant check replaces such a mutant once
a proof shows it, and these proofs did not finish within its time limit on this design, so they count as survivors.
Both bars are still met.

function-2: the site mux select register
----------------------------------------

function-2 is sign-off's lock, design, bench, coverage and mutant checks on main at 3c9bf23, whose echo extractor
takes its site mux select from a register of its own, in a folder of its own at -j 6: design 14 of 14, bench 17 of
17 (the runs took 96 s in all), lines 100% and branches 99.5%, mutants 27 of 30 and 19 of 20 in control logic, in
757 s for the mutants. The survivors are gate-1's four (4, 10, 18 and 101), with the same reasons as there. The
workload figures are unchanged: 19,244, 3 and 8 cycles.
