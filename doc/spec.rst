sfn_echo specification
======================

sfn_echo is the correlation and echo-extraction block of the SFN transmitter-site probe. It takes the FFT output of
the probe's receiver, correlates the MBSFN reference symbols of an LTE broadcast network (extended cyclic prefix,
15 kHz spacing, 10 MHz channel) against the site signatures of 16 neighbouring transmitters, integrates a 128-bin
delay profile per site over 40 ms, extracts up to four echoes per site and tracks each site's main path in delay and
Doppler. Software reads per-site reports over AHB-Lite. The block is built on IHP SG13G2 with the new SRAM release,
in which the 2048x64 single-port macro is withdrawn, so the profile store is four 512x64 banks.

This document is the functional and timing specification. The ports and registers are in the interface
specification (doc/interface.rst), which also states the outcome of every request that can meet another on one
address or resource. The reference model in model/ implements every rule here bit for bit.

Numbers that set the design
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Core clock
     - 115.2 MHz, 8.680 ns
     - 7.5 cycles per sample of the 15.36 Msps front end
   * - Symbol length
     - 9,600 core cycles
     - extended prefix, 1,280 samples of 7.5 cycles
   * - Reference symbol spacing
     - 38,400 core cycles or more
     - symbols 2, 6 and 10 of each MBSFN subframe, 4 symbols apart; more across non-MBSFN subframes
   * - Pilots per reference symbol
     - 300
     - every other subcarrier of 600
   * - Correlation work
     - 19,200 cycles
     - 300 pilots x 128 bins / 2 lanes
   * - Integration
     - 40 subframes (40 ms)
     - at most 72 reference symbols in FDD, sized for 120
   * - Profile store
     - 16 sites x 128 bins x 64 bits
     - 32-bit I and Q
   * - Accumulator write-back
     - 3 cycles, limit 5
     - read, register, mux and add, write
   * - Extraction iteration
     - 8 cycles, limit 10
     - see Echo extraction

The sizing parameter is ``SITES`` (12 to 16). Each group of four sites owns one accumulator bank and one residual
bank, and only 16 sites give the ten macros that the block carries, so ``SITES`` is 16.

Data path
---------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``ingest_front``
     - fe_clk
     - counts subcarriers, selects the reference positions of reference symbols, pushes a tag word and 300 pilot
       words per symbol into the pilot FIFO
   * - ``pilot_fifo``
     - fe_clk / core_clk
     - 16 words of 33 bits, Gray pointers
   * - ``ingest_back``
     - core_clk
     - pops the FIFO, applies the MBSFN subframe map, removes the Gold scrambling, writes a pilot store bank and
       hands a full bank to the correlator
   * - ``pilot_store``
     - core_clk
     - two ``sram_512x32`` in ping-pong, word m = pilot m, I in [15:0], Q in [31:16]
   * - ``correlator``
     - core_clk
     - pass sequencer, two ``correlator_lane`` and the 16 shared ``signature_generator``
   * - ``profile_accumulator``
     - core_clk
     - integration control, Doppler derotation, read-modify-write of four ``sram_512x64`` banks, copy pass to the
       residual banks
   * - ``echo_extractor``
     - core_clk
     - four ``sram_512x32`` residual banks, argmax scan, point-spread subtraction
   * - ``site_tracker``
     - core_clk
     - per-site delay and Doppler loops with state in flops, report records
   * - ``ahb_slave``
     - hclk
     - AHB-Lite slave, fabric-side registers, report FIFO read side, interrupt
   * - ``register_bank``
     - core_clk
     - configuration, point-spread table, status and performance counters
   * - ``report_fifo``
     - core_clk / hclk
     - 32 words of 32 bits, whole records published at once
   * - ``bist_port``
     - core_clk
     - memory test access to all ten macros

Subcarriers and reference positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol arrives as 600 subcarrier words, lowest frequency first, with the DC subcarrier left out. The word at
position k (0 to 599) has the true subcarrier index m(k) = k - 300 for k < 300 and m(k) = k - 299 for k >= 300.

A symbol is a reference symbol when its tags name one of the MBSFN reference positions of a subframe. The subframe
is slot / 2, and the symbol index within the slot is ``pilot_symbol``.

.. list-table::
   :header-rows: 1

   * - Slot
     - Symbol
     - Reference positions
     - First pilot's true index
   * - even
     - 2
     - even k
     - -300
   * - odd
     - 0
     - odd k
     - -299
   * - odd
     - 4
     - even k
     - -300

Pilot n (0 to 299) of a reference symbol is at k = 2n (even type) or k = 2n + 1 (odd type). Between pilots 149 and
150 the true index steps by 3, not 2, because DC is skipped.

Gold descrambling
~~~~~~~~~~~~~~~~~

For each accepted reference symbol, ``ingest_back`` sets c_init = 2^9 x (7 x (slot + 1) + symbol + 1) x
(2 x N_ID + 1) + N_ID, with N_ID from MBSFN_ID. The Gold sequence is c(i) = x1(i + 1600) XOR x2(i + 1600), with
x1(0) = 1, x1(1..30) = 0, x1(i + 31) = x1(i + 3) XOR x1(i), x2(0..30) = bits 0 to 30 of c_init and
x2(i + 31) = x2(i + 3) XOR x2(i + 2) XOR x2(i + 1) XOR x2(i). Pilot n uses c(2n + 360) and c(2n + 361), the offset
of a 10 MHz carrier in the 110-block sequence. The hardware jumps x1 and x2 by 1960 steps with a fixed GF(2) matrix
and then steps them twice per pilot.

With c0 = 1 - 2c(2n + 360), c1 = 1 - 2c(2n + 361) and the input word (a = I, b = Q), the stored pilot is::

    y_I = sat16((a*c0 + b*c1) >>> 1)
    y_Q = sat16((b*c0 - a*c1) >>> 1)

``>>>`` is an arithmetic shift right (floor), and sat16 clips to -32768..32767. Only a = b = -32768 reaches the clip,
at +32768.

Correlation
~~~~~~~~~~~

Delay bin b (0 to 127) is a delay of 2b samples at 15.36 Msps, so the 128 bins cover the 256-sample extended prefix.
A symbol is correlated in 64 passes. In pass j (0 to 63), lane 0 takes bin 2j and lane 1 takes bin 2j + 1, and both
lanes read pilots 0 to 299 in order, one per cycle, from the symbol's store bank.

Twiddle. The phase index of pilot n in bin b is q = (2 x b x m_n) mod 1024, with m_n the pilot's true subcarrier
index. A lane's phase accumulator starts each pass at (2 x b x m_0) mod 1024 and steps by 4b, or 6b across DC. The
shared sine table gives C(q) = round(2048 cos(2 pi q / 1024)) and S(q) = round(2048 sin(2 pi q / 1024)), 13-bit
signed, built from a quarter-wave table of 257 entries. Rounding is to nearest, half away from zero. The twiddle
product of the pilot (a, b) = (y_I, y_Q) is::

    p_I = sat16((a*C - b*S + 1024) >>> 11)
    p_Q = sat16((a*S + b*C + 1024) >>> 11)

Signature. Site s has a 31-bit linear sequence g(i) with g(i + 31) = g(i + 3) XOR g(i), seeded from SITE_SEED[s]
(bit i of the register is g(i)). Pilot n carries the site's QPSK symbol ((1 - 2g(2n)) + j(1 - 2g(2n + 1))) / sqrt 2.
Every generator restarts from its seed at the start of every pass, so the signature is the same in every reference
symbol. Each lane forms u = (p_I + p_Q) >>> 1 and v = (p_I - p_Q) >>> 1 once per pilot and adds, for each site, the
product of the pilot and the conjugate signature:

.. list-table::
   :header-rows: 1

   * - g(2n)
     - g(2n + 1)
     - term I
     - term Q
   * - 0
     - 0
     - u
     - -v
   * - 0
     - 1
     - v
     - u
   * - 1
     - 0
     - -v
     - -u
   * - 1
     - 1
     - -u
     - v

The negations are two's complement of u and v. A lane's site accumulator clears at the start of a pass and sums
300 terms, so it needs 25 bits. The sum and difference are held in registered copies that each feed at most three
sites, so every copy bit has 7 loads or fewer with its scan output.

Pass timing and drain
~~~~~~~~~~~~~~~~~~~~~

Passes run back to back, one pilot per cycle, so a symbol's correlation reads the store for 19,200 cycles. At the
end of a pass each lane's 16 sums move into a hold register in one cycle, and the 32 results drain into the
accumulator in the 32 cycles that follow, whether or not another pass starts. The drain order is lane 0 then lane 1,
each in the site order 0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15, so the bank (site / 4) is the drain
cycle mod 4 and one update per cycle never meets a single-port bank twice.

A symbol's correlation takes 19,200 cycles plus the fill of the lane pipeline and the last drain and write-back,
19,244 in the bench's workload run. The bench prints the worst value of a run as ``FIGURE symbol_cycles``, read
from PERF_SYMBOL. It must stay within the 38,400 cycles between reference symbols. The phase advance of about 290
cycles before the start, and at an integration boundary the copy pass and the wait for tracking, come on top and
also fit in that gap.

Integration
~~~~~~~~~~~

A symbol's absolute subframe is sf = (10 x frame + slot / 2) mod 10240 and its absolute symbol time is
t = (12 x sf + 6 x (slot mod 2) + symbol) mod 122880, from the tags. An integration opens at the subframe sf0 of its
first symbol and spans L subframes (INT_CONFIG). A later symbol belongs to it when (sf - sf0) mod 10240 < L and,
with a symbol limit N (INT_CONFIG, 0 for none), fewer than N symbols are already in. The integration closes:

- right after a symbol that reaches the symbol limit,
- right after a symbol at the last reference position of the window (subframe sf0 + L - 1, odd slot, symbol 4),
- before a symbol that does not belong to it, which then opens the next integration.

The first symbol of an integration writes its terms without adding. After the last write-back of an integration,
the copy pass runs and the correlator's next start waits for it. A new integration opens only after extraction and
tracking of the previous one have ended, so the estimates that it takes are always those of the last closed
integration. The wait is at most about 11,000 cycles, for 16 sites of four iterations, and it falls in the gap
between the reference symbols of an integration boundary.

Doppler derotation
~~~~~~~~~~~~~~~~~~

Each site has a phase phi[s] of 20 bits (a turn is 2^20) and an active frequency w[s], signed 16 bits in 2^-20 turns
per symbol (0.0114 Hz a step, +-375 Hz). Both are zero after core reset. When a symbol is accepted for correlation,
every phase advances by w[s] x dt, with dt = (t - t_prev) mod 122880 the symbol times since the previous accepted
symbol (0 for the first symbol after reset, after the block is enabled or after BIST exit), and the symbol is
derotated by the new phase. The phase runs on across integrations and is never restarted by one. The active frequency
takes the tracker's estimate only when an integration opens. The new phases are stored together once every site has
advanced, so an advance that BIST entry or a cleared CTRL.enable cuts short leaves every phase as it was. A result r
(25-bit I and Q) is derotated with the table of the correlator at q = phi[s][19:10]::

    z_I = (r_I*C + r_Q*S + 1024) >>> 11
    z_Q = (r_Q*C - r_I*S + 1024) >>> 11

z is sign-extended to 32 bits and added into the profile, modulo 2^32. With one LSB dropped after the sum and
difference, every term is at most 32,768 in size, so 120 symbols of 300 terms stay below 1.18e9, inside 2^31.
Full-scale pilots matching one site at bin 0 reach 589,788,000 (120 x 300 x 16,383), since the descrambling has
already dropped one bit.

Profile store rebanking
~~~~~~~~~~~~~~~~~~~~~~~

The profile store is four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` banks, bank = site[3:2] and word = {site[1:0],
bin[6:0]}, I in bits [31:0] and Q in [63:32]. The residual store uses the same map on four
``RM_IHPSG13_1P_512x32_c2_bm_bist`` banks with a 32-bit word of 16-bit I [15:0] and Q [31:16]. The set-up script
builds the flow's memory list from the installed kit with the 2048x64 shape removed, so any instance of it stops
synthesis and floorplanning.

Accumulator update pipeline, one update per cycle:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - R
     - bank MEN, REN and address driven from registers, sampled by the macro at the end of the cycle
   * - R+1
     - read data captured in the read register at the bank's DOUT pins, with no logic in between
   * - R+2
     - four-way bank mux and 32-bit parallel-prefix add for I and Q, sum registered
   * - R+3
     - sum driven to the same bank and word with WEN, sampled at the end of the cycle

The write-back latency is fixed at 3. At R+3 bank k writes while that cycle's read goes to bank k+1. A latency of 4
would put a bank's write on its next read. An assertion checks that no bank gets a read and a write in one cycle.
Two updates to one word inside the pipeline cannot happen, since each site and bin is updated once per symbol.
The adder is a Kogge-Stone parallel-prefix adder ("FPGA Fault Tolerant Arithmetic Logic: A Case Study Using
Parallel-Prefix Adders", section 2), five prefix levels for 32 bits. PERF_LATENCY records the worst write-back
latency, measured on the first update of each drain from its read cycle to its write cycle; the bench prints it as
``FIGURE writeback_cycles``.

Copy pass. Each bank word is read, rounded and saturated per component to 16 bits with the site's shift
sh = SITE_SHIFT[s] (0 to 15), and written to the paired residual bank::

    residual = sat16((P + (sh > 0 ? 2^(sh-1) : 0)) >>> sh)      computed in 33 bits

The four banks copy in parallel, 512 cycles plus the pipeline.

SRAM timing. The read access is 6.4 ns at the slow corner out of 8.680 ns. With the 5% derate and 260 ps of setup
uncertainty, about 1.4 ns remain for the DOUT wire, the capture flop's setup and skew, so every read is registered at
the pins. The data pins need 1.05 to 1.11 ns of hold at the slow corner and 0.41 ns at the fast one (address 0.85
and 0.34 ns), against a clock-to-Q of about 0.45 ns, so the macro clock pins lead their registers by about 0.7 to
0.9 ns at the slow corner, and hold delay cells cover what remains.

Echo extraction
~~~~~~~~~~~~~~~

After a copy pass, each site with its SITE_ENABLE bit set is extracted in site order, up to ITER_MAX iterations
(LOOP_CONFIG, 1 to 4):

1. Scan the site's 128 residual words, with power(b) = I^2 + Q^2 (32 bits unsigned), and keep the bin with the
   largest power, the lowest bin on a tie. A = (I, Q) is the peak's value.
2. If power < THRESHOLD, stop the site. Otherwise record the echo (bin, power).
3. Subtract A x psf[j] from bins peak + j, j = -8 to 8, clipped at bins 0 and 127, with psf[j] = PSF[j + 8] as a
   signed 16-bit value (32767 is one)::

       R_I = sat16(R_I - ((A_I*psf[j] + 16384) >>> 15))
       R_Q = sat16(R_Q - ((A_Q*psf[j] + 16384) >>> 15))

Timing from the last scan read (cycle S): read data at S+1, power at S+2 and S+3, argmax final at S+4, subtraction
reads from S+5, first write-back at S+8, then writes and reads alternate on the single-port bank, 36 cycles for 17
bins. The subtraction order is the peak, the bins above it, then the bins below it. The next scan
starts after the last write-back. PERF_LATENCY records the worst iteration latency from S to the first write-back;
the bench prints it as ``FIGURE extract_cycles``. The limit is 10.

Site tracking
~~~~~~~~~~~~~

A site's first echo of an integration (its main peak, bin b0 and value A) updates its loops. A site with no echo
keeps its state.

- Delay. D[s] is unsigned 16 bits, bins x 256. A site that is not locked loads D = b0 x 256. A locked site takes
  D = D + ((b0 x 256 - D) >>> DELAY_SHIFT).
- Phase. psi is the angle of A, 16 bits (a turn is 2^16), from the CORDIC below.
- Doppler. A site that is not locked stores psi and becomes locked. A locked site takes
  e = (psi - psi_prev) as signed 16 bits, next_w = sat16(w_est + ((e x 16) >>> DOPPLER_SHIFT)) and stores psi. The
  estimate takes effect at the next integration start, so the peak-to-peak phase change is the residual Doppler.

CORDIC (vectoring, integer): if I < 0 then x = -I, y = -Q, theta = 32768, else x = I, y = Q, theta = 0, with x and
y in 19 bits. For i = 0 to 13: if y >= 0 then x, y, theta = x + (y >>> i), y - (x >>> i), theta + T[i], else
x - (y >>> i), y + (x >>> i), theta - T[i]. T[i] = round(65536 x atan(2^-i) / (2 pi)). psi = theta mod 65536.

Each extracted site with its SITE_ENABLE bit set gives one report record of six words, published to the report
FIFO whole (format in the interface specification). A record that does not fit is dropped whole and sets the sticky
report overflow flag. The tracker never waits for the FIFO.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - core_clk
     - 8.680 ns
     - all processing, memories, BIST
   * - fe_clk
     - 32.552 ns
     - ``ingest_front`` and the pilot FIFO write side
   * - hclk
     - 20.000 ns
     - AHB slave, report FIFO read side, interrupt
   * - shift
     - 40.000 ns
     - scan shift, 25 MHz on all three clock ports

The three functional clocks are asynchronous to one another. The crossings are the pilot FIFO (fe to core), the
register request and acknowledge handshake (hclk to core and back, with the request's address and data held while
the request toggle is in flight) and the report FIFO (core to hclk). Every crossing is bounded by a maximum delay of
one core period, 8.68 ns. Synchronisers are ``sync_bit``.

Resets
~~~~~~

Each domain has its own active-low reset, asserted asynchronously. core_rst_n and fe_rst_n are released through
``reset_sync``. hresetn is released synchronously to hclk by the AHB system, so the bus-facing flops use it as
delivered and the slave takes an access in the first cycle after it; only its copies into the core domain pass
through a synchronised flag.

A reset clears only its own domain's flops. Its effect on another domain travels as a flag, asserted at once by the
reset and cleared on the domain's own clock after release, which the other domain synchronises in two stages.
hresetn reaches the core domain only as such a flag. The
other side then flushes on its own clock. Toggles and FIFO pointers that cross between domains pass through four
stages, two more than the flags, and the received flag blocks them, so a flag always lands before a pointer or
toggle that the same reset cleared.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Own domain
     - Other domains
   * - fe_rst_n
     - ``ingest_front`` and the FIFO write side clear, pilot_ready low
     - core flushes the FIFO read side, ``ingest_back`` drops a symbol in progress without counting it as a stream
       error, and waits for a tag word
   * - core_rst_n
     - all processing clears, integration and tracker state lost, registers to reset values
     - fe side holds pilot_ready low and flushes; the slave answers core register accesses, pending or new, with
       ERROR; the report FIFO read side flushes
   * - hresetn
     - slave, read pointer and interrupt clear
     - core cancels a register request in progress without acting on it, and flushes the report FIFO write side,
       resuming at a record start

A reset must last at least 8 cycles of the slowest clock that it reaches: 260.4 ns for core_rst_n and fe_rst_n
(fe_clk reaches both), and 160 ns for hresetn (hclk is the slowest it reaches, since it reaches hclk and core_clk).
Eight cycles cover the two-stage flag synchroniser, its release through the flush, and a cycle of margin for the
unknown phase on both edges.

Clock gating
------------

Most registers hold their value for most of a reference-symbol period or of an integration, so each group of
registers that loads together sits behind its own clock gate (``clock_gate``, an ``sg13g2_slgcp_1`` with scan_en on
its test pin). A gate never changes what a register holds: it is closed only in cycles in which each register of
its group would have loaded the value that it already holds. It may open in cycles in which nothing loads, where an
exact enable would cost more logic than the clocking that it saves. Registers keep their own load conditions behind the gate unless the gate's enable is
exactly that condition. Cycle counts and latencies are those of the ungated design.

Where the gate's enable is not exactly its registers' load condition, a concurrent assertion in the RTL checks in
every cycle that a closed gate loses nothing (each register's next value equals its present value), and the bench
runs every such assertion. Every gate is also open while its reset is asserted, so that a two-state simulation that
starts in reset still clocks in the reset values. Pipeline stages that load in every cycle are gated by activity
flags: a register that notes a change at a stage's inputs, delayed by the pipeline's depth, so that the gate stays
open until a change has passed through.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Group
     - Registers
     - Gate opens
   * - Report FIFO entries (32 gates)
     - 1,024
     - In the cycle that writes an accepted record word to the entry
   * - Pilot FIFO entries (16 gates, fe_clk)
     - 528
     - In the cycle in which a push writes the entry
   * - Memory test read data (bist_dout)
     - 64
     - In the cycle that captures a macro read, two cycles after the access
   * - Ingest input word and tag flag
     - 33
     - In the cycle after a FIFO pop
   * - Pilot bank tags (two gates)
     - 32
     - In the cycle that allocates the bank
   * - Pilot bank symbol time (two gates)
     - 34
     - One cycle after the bank is allocated
   * - c_init stages
     - 57
     - Within three cycles after the input word loads, and in the first two cycles after reset
   * - Gold sequence state
     - 62
     - On a symbol-start jump or a pilot step
   * - Descramble stage
     - 47
     - In the cycle after the input word, the pilot count, the bank or the Gold state loads
   * - Pilot store write
     - 43
     - One cycle after the descramble stage
   * - Correlator hold chain (one gate per lane)
     - 800 each
     - At the end-of-pass load and for the shifts that follow, 32 in the even lane and 16 in the odd lane; the chain
       then holds zeros
   * - Lane phase and sine table (one per lane)
     - 47 each
     - At a symbol start, when a pilot is loaded or the phase advances, and in the cycle after a pilot store read or a
       memory test access
   * - Dot products (two per lane)
     - 73 each
     - In the second and third cycles after a pilot store read or memory test access
   * - Sum and difference copies (one per lane)
     - 192 each
     - In the fourth cycle after a pilot store read or memory test access
   * - Site selects of a lane (one per lane)
     - 64 each
     - In the cycle after a signature window was clocked, and while the pass-start clear is raised or has just fallen
   * - Signature windows (one per site)
     - 31 each
     - While the window steps through a pass, in the cycle after its last step, and in the cycle after a register bank
       request
   * - Doppler frequencies
     - 256
     - When an integration opens and takes the tracker's estimates
   * - Advanced phases
     - 300
     - In the last cycle of each site's phase advance
   * - Derotator phases
     - 320
     - In the last cycle of the advance of site 15
   * - Phase advance
     - 67
     - While an advance runs, and in the cycle that starts or aborts it
   * - Rotation pipeline with its sine table and product sums
     - 576
     - When the drained word or the selected phase changes, for the four cycles that the change takes to reach the
       rotated result, and in the first cycle after reset
   * - Accumulator update pipeline
     - 77
     - While a drain arrives or its site and bin change, for the five cycles after, and when the bank select changes
       with the first symbol
   * - Bank controls
     - 48
     - In the cycle after the update or copy registers were clocked, and while a valid update is in flight
   * - Bank read registers
     - 256
     - In the cycle after any accumulator bank is enabled, and in the first cycle after reset
   * - Bank write and copy data
     - 192
     - In the cycle after the read registers, the update pipeline, the derotator output or the copy pass were clocked
   * - Copy pass
     - 43
     - From the copy start until four cycles after the pass ends or is aborted
   * - Copy shifts
     - 64
     - At the copy start
   * - Write-back and symbol-time counters (two gates)
     - 48
     - While they count, and when a maximum is recorded or cleared
   * - Integration record
     - 80
     - When a symbol is measured or started, when a copy pass ends, and when a halt closes an open integration
   * - Residual bank read registers (one gate per bank)
     - 32 each
     - In the cycle after a functional or memory test read of the bank, and on the first edge after reset
   * - Extraction site sequence, bank controls, threshold and iteration limit
     - 60
     - From the extraction start until the sequence is back in idle
   * - Power stage 1
     - 126
     - In the cycle after a residual read register or the site sequence was clocked
   * - Power stage 2
     - 64
     - One cycle after power stage 1
   * - Argmax (scan valid chain, bin count, peak)
     - 83
     - In the scan state and until the last bin has left the power pipeline
   * - Subtraction window
     - 23
     - In the wait and subtract states
   * - Point-spread tap
     - 16
     - When the selected tap differs from the one held
   * - Multiplicand, products, delayed products, write data (four gates)
     - 144
     - Each in the cycle after one of its source registers was clocked
   * - Extraction latency counter
     - 17
     - While an iteration is measured, at the last scan read and on a counter clear
   * - Tracker update sequence
     - 15
     - Outside idle, on a site-done pulse and in the cycle that clears an overflow or drop pulse
   * - Tracker echo slots (one gate per slot)
     - 31 each
     - When the extractor presents an echo with that slot's index
   * - Tracker record arithmetic
     - 66
     - In the read, apply and store states
   * - CORDIC iteration
     - 59
     - From the start pulse until the last of its 14 iterations
   * - Tracker loop state (delay and Doppler, one gate each per site), register bank words, site accumulators
     - unchanged
     - On their own updates and writes, as before

Left free-running: the memory test port's input registers and bist_en stages (they sample the port in every cycle),
the FIFO pointers and synchronisers, the ingest, correlator and accumulator control and valid flags, the activity
flags themselves, the pilot store's read registers (which have no reset) and the accumulator control's subframe
offset and advance step, which load in every idle cycle.

A gate sits above its registers in the clock tree, so its clock edge comes earlier than theirs. The placement stage
times every enable against that earlier edge (a lead of 1.0 ns at the slow corner), and the timing repair after the
tree sees the real arrivals.

Test
----

Full scan with muxed scan flops. Chains stay inside one clock domain: six core chains, one fe chain and one hclk
chain on scan_in[7:0] and scan_out[7:0]. test_mode holds the reset synchronisers transparent in scan,
and scan_en selects shift. Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with the test enable on
scan_en, so that every gate is open in shift. In capture the gates follow their functional enables.

The BIST port reaches all ten macros (``bist_sel``: 0 to 3 accumulator banks, 4 to 7 residual banks, 8 and 9 pilot
banks). A_BIST_CLK is on core_clk and A_DLY is tied high. The datasheet forbids any access in the cycle before and
after A_BIST_EN changes, and the Liberty has no arc on A_BIST_EN, so the sequence is built in. The first bist_en
register stage forces the functional memory enables low and stops all processing, A_BIST_EN follows from the third
stage, and BIST accesses reach a macro only while the first, third and fourth stages are all set. On exit the
functional enables stay low for two cycles after A_BIST_EN falls. BIST entry abandons the current integration,
invalidates both pilot banks, and stops the correlator, extractor and tracker. After exit, ``ingest_back`` discards
pilots until the next tag word, and a fresh integration starts with the next accepted symbol.

Floorplan
---------

The outline is set at RTL freeze from the synthesized cell area without ABC's buffers (1,183,228 um2) and the ten
macros (1,078,729 um2) at a starting utilization of 52% and an aspect of 1.4, rounded up to whole sites and rows. That
gives a core of 2468.16 x 1765.26 um inside a margin of ten sites and one row, and a die of 2477.76 x 1772.82 um. The
frozen figures stand in flow/outline.txt.

.. list-table::
   :header-rows: 1

   * - Item
     - Place
     - Reason
   * - accumulator banks 0 to 3
     - 2 x 2 on the north edge, 200 um from the west edge, banks 0 and 1 at the edge, pins facing across a logic
       channel of about 180 um, 150 um between the columns
     - the accumulator datapath is fenced into the channel; the column gap and both open ends of the channel carry
       its wires to the rest of the block (a 130 um channel ending 60 um from the west edge overflowed in global
       routing)
   * - residual banks 0 to 3
     - 2 x 2 in the south-east corner, flush with the east and south edges, pins facing across a 130 um channel,
       100 um between the columns
     - next to the extractor, away from the accumulator
   * - pilot banks 0 and 1
     - on the west edge, pins facing across a 130 um channel
     - beside the pilot port and ingest
   * - keep-out
     - 250 um square in the north-east corner, no rows and no routing up to TopMetal1
     - reserved for the SoC's process monitor
   * - pilot_*, fe_clk, fe_rst_n
     - west edge, between the pilot banks
     - the FFT sits to the west
   * - ahb_*, irq, hclk, hresetn, bist_*, core_rst_n, test ports
     - south edge, west of the residual banks
     - the fabric and the memory test controller lie to the south
   * - core_clk
     - south edge, within 20 um of the core's middle
     - the root of its tree is at the centre of its registers

A bank row at the core's top or bottom edge stands off it by less than one track, and every bank's height is chosen
so that a Metal3 track runs through the middle of its pins, which are 0.26 um squares on Metal2 at the pin edge.
All routing layers up to Metal5 have tracks on the cells' grid, 0.48 um across and 0.42 um up; the platform's
default tracks miss the 0.48 um sites on Metal2 and Metal4.

The accumulator datapath is held in the channel between the bank rows by an exclusive placement region, and no
other cell may enter it. The datapath is found in the netlist backwards from the D pins of the write and copy
registers: the read registers, the bank mux, the two adders, the rounding of the copy pass, and the write, copy,
add_select and copy_round_shift registers, 3,814 cells and 52,360 um2 before scan. The derotator's result registers
stay outside, beside the derotator, because its last stage has no time for the wire into the channel. The channel is
sized from the datapath's area at a cell density of 0.2, plus 10 um of pin access along each bank row, which gives
179.7 um. The low density leaves room for the wiring of the channel, since every bit slice crosses the 935 um
between the two bank columns and every bank's DOUT, DIN and BIST pins are reached from it. Each read register drives
only the bank mux and the rounding beside it, and a buffer beside it takes its BIST read-out toward the south edge.
Each copy register stands beside its rounding logic and drives the wire to its residual bank in the next cycle.

Rows are cut back from every SRAM by 2.10 um at the sides and 2.415 um at the top and bottom. The GDS that sign-off
reads holds the SRAMs as black boxes whose NWell has no tap, so the kit's NWell spacing of 1.8 um for wells of
different potential (NW.b1) applies between a macro and the cells beside it, and these distances clear it at any
row orientation.

Soft blockages keep placement out of the column gaps and out of the first 40 um of each channel mouth. Signals route
on Metal2 to TopMetal1, with Metal1 for cell pins and rails. TopMetal2 is left to the chip. The grid has Metal1 rails
and TopMetal1 straps 2.2 um wide at a 75.6 um pitch, which are the block's supply pins. Each SRAM gets Metal5
straps at a 12 um pitch across its upright Metal4 supply pins, joined to the TopMetal1 straps.

Clock trees
-----------

Every clock pin drives an input buffer beside the pin. The tree builder then builds each tree with leaf clusters of
at most 8 sinks, since Liberty's fanout limit of 8 binds clocks too, and with repeaters every 250 um on its branches.
Leaves are sg13g2_buf_8 and the branches sg13g2_buf_16. Long clock wires that remain get a repeater every 1000 um.
The trunk of the core_clk register tree, from the input buffer down to its fourth level, runs on a non-default rule
of twice the width and spacing on Metal2 to Metal5 and twice the spacing on TopMetal1.

The clock gates are sinks of the ungated tree and roots of their own. The placer spreads a gate's registers by their
data, so before the tree is built a gate whose registers lie more than 100 um apart is cloned. Its registers are
halved along the longer side until each part spans 100 um or holds 16 registers at most. A part is halved further
while it spans more than 250 um or its registers lie on both sides of an SRAM, since a leaf wire across a bank row
runs round the banks. Each part gets a copy of the gate at its centre, with the same clock, enable and test enable.
Every gated subtree is then local.

The tree builder balances gated subtrees against free registers only coarsely. Once the tree is built, each
subtree whose registers all arrive more than 0.35 ns ahead of the late end of the core_clk tree (its 99.9th
percentile at the slow corner, on placement parasitics) gets an sg13g2_buf_4 in front of it, one stage a round for
six rounds at most, as long as its latest register stays 0.1 ns inside the late end. The routed wires spread the ends
again, so the ECO stage repeats the trim on the extracted wires against the latest register itself, padding every
subtree that lies wholly more than 0.42 ns ahead of it. The core_clk register tree aims at 0.45 ns of skew at the
slow corner over all its registers.

The SRAM A_CLK pins are not sinks of the register tree. The banks of each role hang on a branch of their own: a tap
buffer beside the core_clk input buffer, fed like it from the clock pin's net, repeaters to an sg13g2_buf_16 driver
at the centre of the banks' clock pins, a buffer beside each pin, and a chain of buffers ahead of the driver that
brings the branch to the mean arrival of its banks' read registers less 0.80 ns at the slow corner (0.74 ns for the
residual banks). That is the macro clock lead of the SRAM timing above, taken against the registers at the bank's
own DOUT pins, since behind clock gates they need not arrive with the mean of all registers. The chain is sized on
the unplaced buffers and trimmed on the legal placement, where its buffers spread. After routing, the ECO stage
measures each bank's lead on the extracted wires. It takes stages out of a role's chain, one at a time, until the
role's shortest bank reaches the target (or adds them while that bank is over the band), and then puts a stage
ahead of the leaf of each bank that still leads by more than 0.87 ns, one per pass, since the banks of one role
lead their own read registers by different amounts. A_BIST_CLK stays on the
register tree, since BIST is timed with the registers of the BIST port.

The scan chains are stitched by location after global placement. The core chains take the core domain's scan flops
in six strips of equal count from west to east, each up its west half and down its east half, so that it starts and
ends near the south edge. A chain never ends on a synchroniser stage.

Repair and routing
------------------

Timing is repaired at both corners in one session at three points, and the test controls are left free there, so
that shift paths get hold repair in the functional clocks:

- after the clock trees, on placement parasitics, with the SDC read again so that port budgets follow the trees
  (setup, then hold with a margin of 0.03 ns);
- at global route, on the global routes' parasitics: slew and load with 10% margins, setup, then hold. Each repair
  is legalized and its moved nets are routed again. Antenna diodes (sg13g2_antennanp) then go in beside the gates
  of every net over the ratio with a 30% margin. The stage fails while any overflow is left, so that detailed
  routing never starts from an overflowed global route;
- after detailed routing, in the ECO stage: the routed wires are extracted with the platform's rules and read with
  sign-off's corner scale of the capacitance (1.12 at slow, 0.88 at fast), the macro clock branches are trimmed to
  the lead band, then slew, load, setup and hold are repaired. Cells that the repair left as they were stay in
  place; only nets whose pins changed lose their wires and are routed again. Two such rounds run, and a third on the
  second's extraction repairs only setup and hold below 0.05 ns, with scan enable timed against shift's clock
  uncertainty, and leaves the clock trees and the rebuffer rows as they are. The third round's routed wires are
  extracted once more, and every net whose wires leave its pins in more than one piece is routed again, because the
  router can leave such a net without reporting it.

Fill (sg13g2_fill_2 and sg13g2_fill_1, no decap cells) goes in before detailed routing and is connected to the
supplies. After each detailed route, nets that the final wires still put over the antenna ratio get diodes, in
room freed by taking the fill out, and are routed again, for two rounds at most after detailed routing and three after
each ECO round. These routes stop after 15 passes of the router (the first detailed route after 30), and nets that
they leave in violations lose their wires, get new global routes and are routed again, twice at most.
