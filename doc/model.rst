sfn_echo reference model
========================

The reference model reproduces the function of sfn_echo at its ports and registers, bit for bit, without its
timing. It takes register writes and a stream of symbols, and gives the report FIFO words, the accumulator and
residual banks after the last integration, and the registers that software reads at the end of a case. All
arithmetic is on integers (Python integers and 64-bit NumPy arrays), and every width, rounding and saturation
follows the specification and the interface specification.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/sfn_echo_model.py``
     - the block model, the case file reader and writer, and a command that reruns a case folder
   * - ``model/signal_generator.py``
     - channel of up to 16 sites with paths, site signatures, noise and the scrambled 16-bit subcarrier words
   * - ``model/generate_cases.py``
     - the cases in ``tests/cases``
   * - ``model/test_model.py``
     - self-check of the model, run by plain Python or by pytest

What the model implements
-------------------------

The stream rules come first. The model finds the reference positions from the tags and keeps the pilots of the
odd or even subcarriers. It applies the MBSFN map by frame mod 4 and the enable, and drops short symbols with a
stream error. Words after the 600th are ignored.

Each accepted symbol is descrambled with the Gold sequence of its slot and symbol. The model then correlates 128
bins of 16 sites, with the sine table built from the quarter wave, the rounded and saturated twiddle product, u and
v with one bit dropped, the signature table and 25-bit lane sums. It derotates with the 20-bit phase of each site
and accumulates in 32 bits with wrap, the first symbol of an integration writing without adding.

An integration opens, collects symbols and closes by the three rules of the specification. At the close the model
runs the copy pass with the site shifts and the extraction of every enabled site. The tracker then updates its
delay and Doppler loops with the integer CORDIC, writes the six-word record of each site and applies the FIFO rule.

The model has two parameters. ``fifo_words`` is None when software keeps the report FIFO drained, or the FIFO
room (32) when software reads nothing until the end of a case. ``frame_time`` set to False removes the frame
number from the symbol time. It serves only to show what the frame number is worth to the Doppler derotation and
is never used for a case.

Readings of the specification
-----------------------------

Where the documents leave a choice, the model takes the reading below, and the RTL makes the same choices.

.. list-table::
   :header-rows: 1

   * - Point
     - Reading in the model
   * - Estimate taken by an integration that opens on a symbol outside the previous one
     - The new integration opens only after the closed one has been extracted and tracked, so it takes the
       estimates of that tracker update.
   * - Phase advance of the symbol that opens an integration
     - It uses the frequency that the integration has just taken.
   * - Integration number in a report
     - INTEGRATIONS[15:0] after the integration is counted, so the first integration is number 1.
   * - Short symbol
     - A reference symbol in a mapped subframe while the block is enabled, which ends with fewer than 300 pilots.
       An even-type symbol of 599 words has all 300 pilots and is accepted. A short symbol that the block would
       drop in any case (not a reference position, unmapped, disabled) is not counted.
   * - Descrambled pilot of (-32768, -32768)
     - It can reach +32768, which does not fit 16 bits. The model and the RTL saturate it to +32767 (case
       extreme_words).

Running
-------

Regenerate every case, then check that the stored files are reproduced byte for byte::

    python3 model/generate_cases.py
    python3 model/generate_cases.py --check

Rerun the model on the input files of a case folder and compare with its expected files. The fifo_full case
needs the FIFO room, since its software reads nothing until the end::

    python3 model/sfn_echo_model.py tests/cases/workload tests/cases/doppler_loop
    python3 model/sfn_echo_model.py --fifo-words 32 tests/cases/fifo_full

Run the self-check, which prints one line per check and ends with the count of passes and failures::

    python3 model/test_model.py

Cases
-----

Every case file begins with a comment line naming its generator. The format is the one in the testbench
contract (config, symbols, subcarriers, reports, profile, residual and expect). Every symbol that the model
accepts has its 600 words in ``subcarriers.hex``. Other symbols carry bench data, which the block never uses.

The compressed cases send non-reference symbols between integrations, 4 of them (38,400 core cycles) after any
integration that closes on its symbol limit or at its last reference position and is followed by another. They hold
back the next integration's first symbol until extraction and tracking of all 16 sites have ended, which takes
about 11,000 cycles. Otherwise the estimate taken at
the next open would depend on how far the tracker had got.

.. list-table::
   :header-rows: 1

   * - Case
     - Accepted symbols
     - What it covers
   * - workload
     - 15 of 84
     - Every symbol at real spacing from frame 1023 subframe 6 to frame 0 subframe 2, across the frame number
       wrap and through the non-MBSFN subframes 9 and 0. MBSFN subframes 1, 2, 3, 6, 7 and 8 in every frame,
       L = 2, three integrations. They close at the
       last reference position and on a symbol outside the window. Sixteen sites with one to three paths, some
       off the bin grid, Doppler from 3 to 60 Hz with the Doppler loop running. Echo counts from 0 to 4 per site.
   * - short_integrations
     - 6
     - N = 1, one symbol per integration, all three symbol types. Paths at bins 0, 127, 126, 1.5, 0 and 3,
       125.5 and 127, so the point-spread subtraction is clipped at both ends. With a shift of 1, site 2 saturates
       at bins 1 and 2 with equal power: the scan takes the lower bin, and the subtraction saturates.
   * - short_integrations_several
     - 17
     - N = 5 and L = 2. Integrations close at the limit, at the last reference position and on a symbol outside
       the window. The last integration holds all three symbol types, ITER_MAX is 3 and DELAY_SHIFT is 1.
   * - full_scale
     - 120
     - L = 40 with all subframes mapped. Both halves of every word are full scale and match site 0 at bin 0, so
       every lane term is (16383, 16383). The accumulator reaches 589,788,000 in I and Q, above 2^29.
   * - full_scale_short
     - 24
     - The same signal with L = 8 and 24 symbols, for a bench that cannot afford 120 symbols. It reaches
       117,957,600 and does not test the top bits of the accumulator.
   * - doppler_frames
     - 12
     - Site 3 at 25.005 Hz with the exact estimate 2185 preset through SITE_TRACK. One MBSFN subframe in each of
       frames 1022, 1023, 0 and 1 with L = 40 and N = 12, so the derotation crosses frames and the frame wrap.
   * - doppler_loop
     - 24
     - Site 5 at 20 Hz, estimate preset to 17 Hz, eight integrations of one subframe, DOPPLER_SHIFT 8. The
       estimate converges towards 1747.6, the word for 20 Hz (expect.hex holds the final value).
   * - stream_errors
     - 6
     - Short reference symbols of 450, 1 and 599 words (odd type) count three stream errors. Long symbols of 601,
       700 and 1000 words are accepted. L = 7, so the three subframes form one integration that closes at the
       last reference position of subframe 6.
   * - fifo_full
     - 6
     - Sixteen enabled sites and two integrations while software reads nothing until the end. Five records (30
       words) fit and the rest are dropped, with STATUS.report_overflow set. ITER_MAX is written as 7 and clamped
       to 4.

.. list-table::
   :header-rows: 1

   * - Shorter or added case
     - What it covers
   * - workload_quick
     - The workload's three integrations at real spacing in 70 symbols instead of 84.
   * - short_integrations_several_quick
     - The closing rules of short_integrations_several with N = 3, in 9 symbols instead of 17.
   * - full_scale_quick
     - The full-scale signal over three subframes with a shift of 12.
   * - doppler_wrap
     - doppler_frames over two frames, 1023 and 0.
   * - doppler_loop_quick
     - doppler_loop with three integrations.
   * - doppler_saturation
     - Presets near both ends of the estimate range with DOPPLER_SHIFT 0, so the second update saturates.
   * - extreme_words
     - One symbol whose word halves are all -32768 or 32767, so the descrambling and the twiddle product clip.
   * - meets
     - Sixteen sites with one on-grid path each and ITER_MAX 1, so that every site takes the same extraction
       time, for register writes timed against a tracker update.

The cases take 2.8 MB in all.

Doppler across frames
~~~~~~~~~~~~~~~~~~~~~

In doppler_frames the main path's peak power is 4.471e8 with the symbol time taken from the frame number. The
ideal coherent power of 12 symbols is 4.449e8. Without the frame number in the symbol time (``frame_time`` False),
the phases of the four frames no longer line up and the peak falls to 3.391e7.

Self-check
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Content
   * - sine table
     - all 1024 entries of C and S against rounding to nearest, half away from zero, done with ``decimal``
   * - Gold jump masks
     - x1 and x2 against published masks of the 1600-step jump (35263098 and 10031374)
   * - Gold jump of 1960 steps
     - the state after 1960 steps by GF(2) matrix power, as the hardware does it, against stepping
   * - single path
     - paths at bins 0, 17, 64 and 127 on all three symbol types peak in their bin with power within 1 % of
       (300 x gain)^2 and the gain's phase
   * - tie and saturation
     - equal powers give the lower bin, and the subtraction saturates
   * - copy pass
     - rounding and saturation at shifts 0, 1 and 15
   * - CORDIC
     - 20,000 vectors of magnitude 16,384 to 32,767 against atan2
   * - integration rules
     - closes at the limit, at the last reference position and on a symbol outside the window
   * - stream rules
     - short symbols counted, long symbols and a 599-word even symbol accepted
   * - full scale
     - the accumulator holds exactly 120 x 300 x 16383 at bin 0 of site 0
   * - Doppler frames
     - peak power above 95 % of the ideal with the frame number, below 50 % without it
   * - Doppler loop
     - the final estimate within 5 units of the 20 Hz value
   * - FIFO full
     - 30 words, records of sites 0 to 4, overflow set
   * - regeneration
     - the cases regenerate byte for byte

The CORDIC of the specification is not within 2 units of atan2. Rounding the angle table to integers costs up to
2.68 units, and stopping after 14 steps leaves up to 1.27. Above half scale the worst error measured is 4.3 units,
and the check allows 4.45. Below half scale the truncated shifts add more: the worst is 6.9 units at magnitude
5,000 and 37 units at 1,000. That is 0.2 degrees and moves a Doppler estimate by less than one step at the reset
DOPPLER_SHIFT.
