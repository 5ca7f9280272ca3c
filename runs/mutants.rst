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
