Bench
=====

bench-1 ran ``signoff run --only lock,design,bench`` after the workload and Doppler cases were shortened to fit the
bench's time aim, with 4 filler symbols in place of 16 between compressed integrations. Four runs failed, for
example::

    fail run/test=doppler: BENCH FAIL, after: ERROR 3808177.7 ns: report record 2 is 000303a5 06a88325 00252c35
    00000000 00000000 06c02500, expected 000303a5 06a89725 00252b35 00000000 00000000 06892500

The Doppler estimate in the record differed. With fewer fillers the next integration opened while the tracker was
still updating, so the estimate that it took depended on extraction time, a timing dependence that the
specification had left open. We made the rule exact: an integration opens only after extraction and tracking of the
previous one have ended. integration_control waits for that, the model and the specification say the same, and the
cases were regenerated.

An earlier run had also failed ``+test=resets``: a core register read cut by core_rst_n 6 or 7 hclk cycles into it
ended OKAY with 0x00000000, because the reset cleared the held read data while the acknowledge was still crossing.
The held read data now has no reset.

bench-2, after both fixes::

    PASS  bench        15 of 15 items passed, 44 s
            note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_symbol_cycles=19244 bench_writeback_cycles=3 bench_extract_cycles=8

The runs still take longer than the 40 s aim (59 to 69 s), because the design simulates at about 55,000 core cycles
a second. The full-scale run uses the 24-symbol case, since the 120-symbol case alone takes about 45 s.

Synchroniser delays
-------------------

A two-flop synchroniser whose input changes inside the first flop's setup and hold window can resolve to the old
value and take the change one destination edge later. The RTL simulates every crossing at its nominal latency, so
no run had seen the other outcome. With ``SYNC_BIT_RANDOM_DELAY`` defined, ``sync_bit`` draws at each change of its
input whether the first stage keeps its old value for one more edge, and a delayed change is always taken at the
next edge. Each instance has its own generator, started from a hash of its path and stepped on every edge.

We draw per change rather than once per instance and run. The S1 race needs the reset flag late and the toggle on
time at the same reset. Per change, every reset of a sweep draws afresh and about one in four gives that pair,
whereas a draw per run gives it in one run of four and then at every reset. A per-run delay also shifts both edges
of a received flag alike, so it never shortens the flag that blocks a toggle.

The design check refuses system tasks in the RTL, and it listed ``$value$plusargs`` and ``$urandom`` in the first
drafts of the model, so the model cannot read a seed. The bench takes ``+seed=N`` instead, which moves the offsets
of the reset sweeps. The generators step on every edge, so the draws differ between seeds. Without ``+seed`` the
bench runs as before. Seeding the generators from Verilator's random initial values was also tried and dropped,
since those values start the whole design. With ``+verilator+rand+reset+2`` the unchanged RTL fails reset_traffic
at 2 of 8 simulator seeds, because the tracker's delay and Doppler registers sit behind clock gates that are shut
during reset. We take it that they keep their start values when the synchronised core reset starts low and so
never falls. A scratch copy whose gates also open during reset, as ``gated_register`` does, passed all 8.

Without the define, Yosys reads exactly the logic it read before. ``read_slang`` of the whole design, then
``proc; flatten; opt_clean``, gives 17,320 cells (847 ``$aldff``) and the same ``write_verilog -noattr`` text with
the old and the new ``sync_bit``. An ``equiv_make`` proof of the old module against the new one passes for two and
four stages and both reset values, and fails on a copy whose first stage takes ``~d``.

The runs are an ``[[extra_bench]]`` of the sign-off configuration:

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - ``+test=resets +seed=1`` to ``+seed=3``
     - core reset in each hclk cycle of a waited access and at its address phase, hresetn over an access with the
       access in the first cycle after it, fe and core resets in each quarter fe_clk cycle of a pilot FIFO transfer,
       resets at random during traffic, then all three together
   * - ``+test=reset_traffic +seed=1``
     - hresetn with records waiting in the report FIFO and in the middle of a symbol, fe_rst_n inside a symbol,
       every record compared with the model

Only the coverage check simulates them with the model. The bench check runs the plusargs of the design's JSON
alone, and the mutants check simulates the RTL as Yosys reads it, without the define, so there they are plain runs
at other seeds.

sync-1
~~~~~~

sync-1 is ``signoff run --only coverage -j 3`` with the extra bench. The three passing runs took 3.3 to 5.7 s each.
Seed 2 fails::

    error run: run test=resets,seed=2 of sfn_echo_tb does not pass: BENCH FAIL, after:
    ERROR    5557.7 ns: access ended OKAY 79.0 ns after core_rst_n asserted
    ERROR   25677.7 ns: access ended OKAY 64.0 ns after core_rst_n asserted

The interface specification lets an access that the core has already performed end with OKAY after core_rst_n
asserts, within 3 hclk cycles of the reset. The design meets that only while the core reset flag takes its nominal
two hclk edges to reach the slave. A flag taken one edge later lets the slave answer OKAY one cycle later. In the
failing runs no other check failed and every read returned its true data, so only the time bound is missed, by up
to one hclk cycle. A plain build with the slave's core reset flag synchroniser at three stages fails the same check
at the default seed (62, 64 and 78 ns). We changed neither the RTL nor the bound, so the run stays in. The coverage
check now ends in error, and it then reports no coverage figures. A scratch configuration without seed 2 gave the
figures of the run before the change (coverage-3), 1530 of 1530 lines and 593 of 596 branches.

A build of the same sources without coverage, outside sign-off, over ten bench seeds of the resets run:

.. list-table::
   :header-rows: 1

   * - Bench seed
     - Nominal synchronisers
     - Delayed synchronisers
   * - 1, 3, 5, 7
     - pass
     - pass
   * - 2
     - pass
     - fail, OKAY at 64 and 79 ns
   * - 4, 6, 8, 9, 10
     - pass
     - fail, OKAY at 62 to 71 ns

The delayed runs that pass differ from the nominal ones in their counts (seed 1: 15 OKAY and 13 ERROR over the
core reset sweep against 16 and 12, and 4 writes cancelled by hresetn against 3). reset_traffic, fifo_full and ahb
passed at seeds 1 to 4 with delayed synchronisers.

Seed 5 first failed with nominal synchronisers too, at 61.0 ns. The sweep took the end of an access 1 ns after the
hclk edge that completed it, at the bench's drive delay, and that access ended exactly 3 hclk cycles after the
reset. The sweep now takes the edge.

sync-3
~~~~~~

The 3-cycle bound of sync-1 was a figure for nominal synchronisers. An access that the core has performed can end
with OKAY only while its slave has not yet seen the core reset flag, and the flag's two-stage synchroniser takes two
hclk edges, or three when the first edge takes the change late. With the response cycle the bound is 4 hclk cycles
(80 ns), and the interface specification and the bench check now say so. The design is unchanged. sync-1's
failures at 64 and 79 ns and the ten-seed build's at 62 to 71 ns are all inside it. An OKAY later than that, or
one whose read data the core never read, still fails the check.

sync-3 is ``signoff run --only coverage -j 3`` with that change, 139 s::

    FAIL  coverage     4 of 5 items passed, 139 s
            fail pending/*: nothing fails under the pending row sfn_echo:coverage: remove the row
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 99.5% by the design's own bench alone, which is what binds at a release

Every extra bench run passed, lines are 1530 of 1530 and branches 593 of 596, and the coverage row is removed.

Seen to fail
~~~~~~~~~~~~

A scratch copy of the RTL (not committed) synchronises the slave's acknowledge toggle in two stages, as many as
the core reset flag, which is the S1 race. With nominal synchronisers both land on one edge and the flag wins, so
all 11 runs of the bench pass, and so do the resets runs at seeds 1 to 3. With delayed synchronisers the resets run
fails at the default seed and at seeds 1, 2 and 3, for example::

    ERROR    1057.7 ns: read with the core reset 0 hclk cycles into it ended OKAY 74.0 ns after the reset with 00000000, not 29cdf49d
    [30357.0 ns] %Error: ahb_slave.sv:186: Assertion failed in sfn_echo_tb.dut.u_ahb: 'assert' failed.

The first is a read answered OKAY with data that was never read, and the second is the slave's own check that the
toggles stay aligned. Neither was seen on the real design.

Time
~~~~

All runs are at ``-j 3`` on the shared machine. Each pair ran back to back, on a clean copy of 848295b and then on
the change, but the machine's load moved between 1 and 7 over them.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (848295b)
     - After
   * - lock, design, bench
     - 51.7 s (bench-3)
     - 57.2 s (bench-4)
   * - coverage
     - 62.3 s (coverage-3)
     - 98.0 s (sync-2, as sync-1)
   * - mutants
     - 780 s (mutants-6)
     - 848 s (mutants-7)

The bench check does not run an extra bench, so its time moved with the load alone (an earlier pair gave 78.6 s
and 56.8 s). Coverage builds a second instrumented model beside the first and runs four more runs, about 17 s of
simulation, which adds about 36 s. Mutants build a second bench against the mutated RTL and run the four runs on
the unmutated design and on every mutant that no earlier run caught, about 70 s more. mutants-6 and mutants-7 both
caught 27 of 30 and 20 of 20 with the survivors of mutants-5 (10, 21 and 26), and no mutant fell to the new runs.

Not covered
~~~~~~~~~~~

- A change is never taken earlier than at its nominal edge, which is the earliest a zero-delay simulation allows.
- The pilot FIFO's read pointer can change twice within one fe_clk cycle, and since each bit draws alone, the
  model can show the write side a pointer that the crossing's maximum delay rules out. It is pessimistic there and
  was not seen to fail.
- Data held across a crossing (FIFO words, request address and data, response data) is not delayed, only the
  ``sync_bit`` inputs.
- The clock phases are the same in every run.
- The model runs only in the coverage check. gatesim was not run, and the netlists have no model.

Power-up and cut phase advance (tb-1, bench-2, function-1)
----------------------------------------------------------

Two faults of releases 1.0 and 1.0.1 were found outside the bench, so the bench gained a test for each, run first on
the released RTL (tb-1, at 440b830) and then on the repaired RTL (bench-2 and function-1, at 2a13e4d).

The power-up run (``+test=power_up``) holds all three resets low from time 0, so the design sees no reset edge, and
then checks every register's reset value and runs the meets case. Verilator draws every flop's start value from the
run's seed (``--x-initial unique``, ``+verilator+rand+reset+2``). On the released RTL six of 48 seeds kept random
tracker state, the seeds whose synchronised core reset starts low, for example::

    ERROR    4177.7 ns: SITE_TRACK[0] at reset is 0000000092d78bda, expected 0000000000000000

Sign-off's bench runs the test with seed 11, one of the six, and ``make power-up`` with all 48. On the repaired RTL
all 48 pass, and ``make power-up-bad``, which takes the reset term out of the tracker's two site gates, fails on 6 of
48 with a SITE_TRACK reset value, as it must. The bench switches the RTL's assertions off until the resets are
released, since 4 of 16 seeds stopped at 4 ns on gate assertions while the reset synchroniser started high.

The bist run now writes SITE_TRACK estimates of 3000 + 2500 x s, takes one symbol as the first of an integration
after a core reset and reads its profile through the memory test port as the reference, then sends a symbol with
dt = 4 and raises bist_en 30, 130 and 230 cycles after its last word. After each exit the next symbol must give the
reference profile for every site. A second part clears CTRL.enable 120 cycles after the last word and sets it again,
and the waiting symbol must then match the reference. On the released RTL::

    ERROR 2011196.1 ns: symbol after BIST entry 30 cycles into a phase advance: the profiles of sites 0 differ from the reference
    ERROR 2284364.3 ns: symbol after BIST entry 130 cycles into a phase advance: the profiles of sites 0 1 2 3 4 5 differ from the reference
    ERROR 2535754.5 ns: symbol after BIST entry 230 cycles into a phase advance: the profiles of sites 0 1 2 3 4 5 6 7 8 9 10 11 differ from the reference
    ERROR 3031799.1 ns: symbol taken after CTRL.enable was cleared 120 cycles into its phase advance: the profiles of sites 0 1 2 3 4 5 differ from the reference

The three BIST cuts run one after another without a reset between them, so on a design that keeps part of an
advance a later cut also carries the earlier cuts' sites. They run in rising order, so each cut's own sites still
show.

.. list-table:: The bench on the released and the repaired RTL
   :header-rows: 1

   * - Figure
     - tb-1 (440b830)
     - bench-2, function-1 (2a13e4d)
   * - bench runs passed
     - 10 of 11, the bist run fails (the power-up run was not yet among sign-off's runs)
     - 12 of 12
   * - ``make power-up``
     - 42 of 48 seeds pass, 11, 21, 24, 29, 43 and 45 fail
     - 48 of 48
   * - coverage, lines and branches
     - not run
     - 100.0% and 99.5%
   * - mutants, all and control
     - not run
     - 27 of 30 and 19 of 20, the four survivors of gate-1 (runs/mutants.rst)
   * - time of all runs
     - 59.0 s for the 11 runs before the change, 64.4 s after it
     - 67 s (bench-2), 65 s (function-1)

The times were read under load from other runs and vary by about 10 s between repeats. They stay over the 40 s aim.

STATUS.busy across the copy pass (busy-1, busy-2)
-------------------------------------------------

STATUS.busy fell for one core cycle between the end of an integration's copy pass and the start of its extraction,
and e39fcf3 holds it there. The interface specification (Registers, STATUS) allows no gap before the last report,
and a driver that reads busy 0 takes every record of the integration to be in the report FIFO. Reads of STATUS
back to back come about 23 core cycles apart, so a one-cycle gap shows only when a read happens to sample it.

The fifo_full run now ends with three trials, each from a reset of all three domains. The bench already has the
twelve runs that sign-off allows, so the trials join an existing run. A bench under sign-off may not look inside
the design, so the trials aim a register read at one core cycle instead.

- One pattern symbol at a reference position opens an integration with L = 40 and N = 1, IRQ_ENABLE = 3, every
  subframe mapped and all 16 sites enabled. No one reads the report FIFO, so 5 of the 16 records fit and 11 are
  dropped.
- INTEGRATIONS counts the integration when its copy pass ends. The first cycle in which a read sees the count is
  therefore the first cycle of the hand-over to extraction, and busy must read 1 in it.
- A core register read samples the fourth core edge after the first one that follows the end of its address
  phase, and the core side sees a pilot word at the first core edge after the third fe_clk edge that follows its
  transfer. The bench picks the symbol's lead, 0 to 15 fe_clk cycles, so that an hclk edge falls in the core cycle
  it needs, and then times the read's address phase from the last word.
- The first two trials read INTEGRATIONS one edge before the aimed edge and on it, and they must return 0 and 1.
  The third reads STATUS on that edge and must see busy 1. It then reads STATUS back to back until busy reads 0.
  At that point REPORT_LEVEL must be 30, report_overflow and both IRQ_STATUS bits set, and INTEGRATIONS 1 with 1
  symbol. REPORT_LEVEL and all 16 SITE_TRACK values must then stay as they are for 3,000 cycles.

The two latencies and the 20,043 core edges from the crossing to the aimed read are measured on this design and
held as constants in the bench. A change of the design's timing fails one of the first two trials and calls for a
new measurement. We took them from a scratch copy of the bench, not committed, that watched the design's busy,
its integration count and its register requests. In that copy 37 trials at many fe_clk and hclk phases gave the
same crossing, and 36 trials aimed at INTEGRATIONS, on both RTLs, read 0 one edge early and 1 on the edge. All 5
STATUS trials aimed on the old RTL read busy 0, and all 5 on e39fcf3 read 1.

busy-1
~~~~~~

busy-1 is ``signoff run --only design,bench -j 3`` with the bench change and integration_control's busy put back
to ``assign busy = open;``, as it was at 6dd22c8. The fifo_full run fails and the other 11 runs pass::

    FAIL  bench        16 of 17 items passed, 46 s
            fail run/test=fifo_full: BENCH FAIL, after: ERROR 1899697.7 ns: STATUS.busy in the first cycle of the
            count, 20043 core edges after the crossing is 0000000000000000, expected 0000000000000008

The run's log goes on with what a driver then sees::

    ERROR 1899757.7 ns: STATUS.busy in the first cycle of the count: REPORT_LEVEL once STATUS.busy reads 0 is 0000000000000000, expected 000000000000001e
    ERROR 1899757.7 ns: STATUS.busy in the first cycle of the count: STATUS.report_overflow once STATUS.busy reads 0 is 0000000000000000, expected 0000000000000001
    ERROR 1899817.7 ns: STATUS.busy in the first cycle of the count: IRQ_STATUS once STATUS.busy reads 0 is 0000000000000000, expected 0000000000000003
    ERROR 1929577.7 ns: STATUS.busy in the first cycle of the count: SITE_TRACK[0] 3000 cycles after STATUS.busy read 0 is 0000000000000100, expected 0000000000000000

SITE_TRACK[1] to [4] fail in the same way, and STATUS at the end reads 0x09, since the extraction is still running.
Both INTEGRATIONS trials passed, so the aim held.

busy-2
~~~~~~

busy-2 is the same command on e39fcf3 with the bench change::

    PASS  bench        17 of 17 items passed, 47 s
            note: the runs took 64 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_symbol_cycles=19244 bench_writeback_cycles=3 bench_extract_cycles=8

The three trials read 0x00000000, 0x00010001 and 0x00000008. The fifo_full run took 5.2 s of wall time against
3.4 s before the change, and the bench check reported 64 s for all runs both before and after. The other 11 runs
do not reach the new trials, and the figures are unchanged.

Not covered
~~~~~~~~~~~

- The aimed read covers the hand-over from copy to extraction alone. The other hand-overs are seen only by the
  reads that follow, once in about 23 core cycles.
- No trial has a symbol waiting, so neither the integration boundary where the closing symbol opens the next
  integration nor busy's one allowed cycle at 0 is tested.
- Coverage, mutants and gatesim were not run with the change.
