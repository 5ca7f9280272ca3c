Coverage
========

The coverage check counts the RTL lines and branches that all bench runs together reach, with every if and ?:
arm and every case item as a branch. The bar is 90% of each. We ran it before and after the changes below with::

    signoff run signoff/sfn_echo.toml --only coverage -j 4 --out build/cov/run1
    signoff run signoff/sfn_echo.toml --only coverage -j 4 -v --out build/cov/run5

coverage-1, on the bench as it stood::

    PASS  coverage     3 of 3 items passed, 67 s
    lines: 98.823 % (at least 90), 1511 of 1529 covered
    branches: 97.143 % (at least 90), 578 of 595 covered

coverage-2, after the new cases and runs::

    PASS  coverage     4 of 4 items passed, 74 s
    pass exclude/integration_control/default:_begin: this exclusion matches 1 points
    pass lines: 100 % (at least 90), 1530 of 1530 covered
    pass branches: 99.497 % (at least 90), 593 of 596 covered; not rtl/integration_control.sv:168 (else),
         rtl/integration_control.sv:184 (else), rtl/site_tracker.sv:135 (else)

.. list-table::
   :header-rows: 1

   * - Run
     - Lines
     - Branches
     - Bench runs
     - Excluded points
   * - coverage-1
     - 98.823 % (1511 of 1529)
     - 97.143 % (578 of 595)
     - 10
     - 0
   * - coverage-2
     - 100 % (1530 of 1530)
     - 99.497 % (593 of 596)
     - 11
     - 1

Both runs already met the bar. We still took every item of coverage-1 that an input can reach, because most of
them are rules of the interface specification that no run checked.

What closed the items
---------------------

.. list-table::
   :header-rows: 1

   * - Item of coverage-1
     - What reaches it now
   * - ahb_slave.sv:156, a core write whose data phase meets the core reset flag
     - The resets run sweeps core_rst_n from 60 ns before to 18 ns after the address phase of a core access, in
       2.5 ns steps. All 64 accesses end with ERROR and leave the register at its reset value.
   * - ingest_back.sv:277, a descrambled pilot of +32768, and correlator_lane.sv:118, a twiddle product above
       +32767 in Q
     - The extreme_words case, one symbol whose word halves are all -32768 or 32767. The pilot bank is compared
       after it.
   * - reset_sync.sv:20, test_mode high
     - The resets run writes, resets and reads registers with test_mode high and scan_en low.
   * - site_tracker.sv:199, the Doppler estimate saturating at either end
     - The doppler_saturation case presets +30000 and -30000 with DOPPLER_SHIFT 0, so the second update
       saturates to 0x7FFF and 0x8000.
   * - site_tracker.sv:141, 147, 157, 159 and 225, a SITE_TRACK write or tracker_reset in the READ, APPLY or
       STORE cycle of a site's update
     - The new meets run, described below.
   * - echo_extractor.sv:493, a performance clear in the cycle of an iteration's first write-back
     - The meets run.
   * - report_fifo.sv:103, a record dropped or cut at its publish
     - The meets run, with hresetn over a record and CTRL.enable cleared while the record words are written.

Requests that meet the tracker
------------------------------

The interface specification settles a SITE_TRACK write in the cycle of a tracker update (the write wins and the
site is unlocked), and the tracker restarts an update from READ when a write or tracker_reset reaches the site
before its store. No run could place an access on one given core cycle, so none of this was checked.

The meets case has 16 sites with one on-grid path each and ITER_MAX 1, so every site takes exactly 170 core
cycles and site k's record is published k x 170 cycles after site 0's. The bench timestamps the irq edge of each
record, which bounds the publish edge to one hclk period, and the first four records pin it to one core edge.
From there a core register write is started on the hclk edge that makes it act in a chosen cycle of a later
site's update. Two latencies are measured constants of this design and are named in the bench: irq rises 5 hclk
edges after the first one that follows the publish, and a write acts 5 core edges after the first one that
follows the end of its data phase. If the design's timing moves, the calibration fails or the exact outcomes
below stop matching, and the run fails.

The run has three epochs, each a reset and one integration:

- Same-site SITE_TRACK writes at 3 cycles before STORE to 1 after it. A write before STORE gives a record with
  the site locked and the written estimate, a write in STORE gives the site unlocked with the written estimate,
  and a later one gives the model's record. The run requires all three kinds (7, 3 and 2 of 12 sites).
- Writes to another site in STORE, which must hold the store for a cycle and leave every record as the model
  has it, and PERF_LATENCY writes at an iteration's first write-back, which must read 0x0800 when the clear is
  at or before that cycle and 0 after it.
- tracker_reset at READ, APPLY, STORE and after it, with SITE_TRACK read right after (D of the site kept when
  the reset comes up to STORE, 0 when after), hresetn over three records, which must vanish whole, and
  CTRL.enable cleared inside the last record's words, which drops that record.

We checked that the run can fail. With STORE moving on to CHECK instead of READ after a tracker_reset, three
SITE_TRACK reads fail, for example::

    ERROR  718757.7 ns: SITE_TRACK[3] after tracker_reset 0 cycles from STORE is 0000000000000000, expected 0000000000002100

With the software write losing to the tracker's store in STORE::

    ERROR  231117.7 ns: meets epoch 0 SITE_TRACK[4] is 0000000000002800, expected 0000000006442800

Both faults were put into a copy of site_tracker.sv in the build folder. No make target repeats this yet.

Items that remain
-----------------

Three branch arms stay uncovered. No input reaches them:

- integration_control.sv:168, START with the correlator busy. START follows RUN, which ends on the previous
  symbol's last write-back, three cycles after the correlator's last drain has cleared busy, and an abort clears
  both at once.
- integration_control.sv:184, COPY_WAIT with extraction busy. COPY_WAIT is reached only inside an integration,
  which opened after extraction and tracking had ended, and extraction starts only from COPY.
- site_tracker.sv:135, WAIT with the CORDIC running. The CORDIC starts on the site's first echo and takes 14
  cycles, while site_done comes after the 36-cycle subtraction of that echo or after a later scan.

They are not excluded, because an exclusion matches the text of a line. The first and third would also take out
the covered arm on the same line, and the text of the second is the same as that of line 136, whose arms are both
reached.

Exclusion
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Text
     - Reason
   * - integration_control
     - ``default: begin``
     - state is reset to IDLE and only ever assigned one of the seven named codes, so the eighth code never occurs

A fault in the bench
--------------------

The bench's own descrambling, used to compare the pilot banks, kept the low 16 bits of +32768 and so expected
-32768. The specification saturates to 32767, as the RTL and the model do, and the bench now saturates too. The
model document still says the RTL keeps the low 16 bits, which the extreme_words case shows is not so.

Bench time
----------

The four longest runs were shortened with quick cases that keep what their full versions check, and the idle
40,000 cycles before the W1C sweep of the ahb run were cut to 200 (the run makes the same 1833 checks). The full
cases stay in tests/cases and run with ``+case=NAME``, for example ``+test=workload +case=workload``.

.. list-table::
   :header-rows: 1

   * - Quick case
     - Full case
     - Kept
     - Length
   * - workload_quick
     - workload
     - real spacing, frame wrap, non-MBSFN subframe 0, three integrations closing at the last reference position
       and on a symbol outside the window, 16 sites with multipath and Doppler, 15 accepted symbols. It now ends
       on an accepted symbol, so the pilot banks are compared as well
     - 70 of 84 symbols
   * - short_integrations_several_quick
     - short_integrations_several
     - N = 3 and L = 2, closing at the limit, at the last reference position and outside the window, all three
       symbol types in the last integration, ITER_MAX 3, DELAY_SHIFT 1
     - 9 of 17 accepted
   * - doppler_wrap
     - doppler_frames
     - the derotation across frames and the frame wrap, with the exact preset estimate
     - 6 of 12
   * - doppler_loop_quick
     - doppler_loop
     - the Doppler loop through three integrations from the 17 Hz preset
     - 9 of 24
   * - full_scale_quick
     - full_scale_short
     - matched full-scale terms, 9 symbols and shift 12, which puts bit 21 of the peak at 1 below saturation
     - 9 of 24

The full_scale_short case was the only run that caught mutant 23 (upper_mask bit 5 of residual_rounding
inverted). That mutant saturates a profile with bit 21 set at a shift above 5, which the quick case has at bin 0.

We timed both benches with the sign-off build options, four runs at a time, one bench after the other on the same
machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
   * - workload
     - 18.9
     - 14.8
   * - doppler
     - 18.6
     - 8.4
   * - short_integrations
     - 13.3
     - 8.0
   * - full_scale
     - 12.2
     - 4.8
   * - stream_errors
     - 4.5
     - 4.0
   * - bist
     - 4.1
     - 3.8
   * - reset_traffic
     - 3.9
     - 3.5
   * - fifo_full
     - 3.7
     - 3.6
   * - resets
     - 3.0
     - 2.9
   * - ahb
     - 3.0
     - 1.8
   * - meets
     -
     - 2.1
   * - all runs
     - 85.1
     - 57.8

The bench check itself reported, on a machine with a load average of 9::

    PASS  bench        16 of 16 items passed, 56 s
            note: the runs took 68 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_symbol_cycles=19244 bench_writeback_cycles=3 bench_extract_cycles=8

The runs still take more than the 40 s aim. The real-time workload alone is about 15 s, since every symbol takes
9,600 core cycles and the design simulates at about 40,000 core cycles a second. Getting under 40 s would need a
shorter real-time workload than three integrations or compressed spacing for it, which changes what the workload
stands for, so we left it.
