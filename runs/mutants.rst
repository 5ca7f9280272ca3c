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
