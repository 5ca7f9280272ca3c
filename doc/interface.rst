sfn_echo interface
==================

This is what the block shows at its ports and registers. It is written to be verified from. Rules of the data
path (scaling, timing, tracking) are in the specification (doc/spec.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk, core_rst_n
     - in
     - 1
     -
     - core clock 115.2 MHz and its reset, active low
   * - fe_clk, fe_rst_n
     - in
     - 1
     -
     - front-end clock 30.72 MHz and its reset
   * - hclk, hresetn
     - in
     - 1
     -
     - fabric clock 50 MHz and the AHB reset, released synchronously to hclk
   * - test_mode
     - in
     - 1
     -
     - 1 in scan test; 0 in function
   * - scan_en
     - in
     - 1
     -
     - scan shift enable
   * - scan_in, scan_out
     - in, out
     - 8
     -
     - scan chains: 0 to 5 core_clk, 6 fe_clk, 7 hclk
   * - pilot_valid, pilot_ready
     - in, out
     - 1
     - fe_clk
     - word transfer when both are 1 at a rising edge
   * - pilot_data
     - in
     - 32
     - fe_clk
     - subcarrier, I in [15:0] and Q in [31:16], two's complement
   * - pilot_first
     - in
     - 1
     - fe_clk
     - marks subcarrier 0 of a symbol
   * - pilot_frame, pilot_slot, pilot_symbol
     - in
     - 10, 5, 3
     - fe_clk
     - radio frame (0 to 1023), slot (0 to 19) and symbol in the slot (0 to 5), read with pilot_first
   * - ahb_hsel ... ahb_hrdata
     - AHB
     -
     - hclk
     - AHB-Lite slave, 12-bit byte address
   * - irq
     - out
     - 1
     - hclk
     - interrupt, active high, level
   * - bist_en, bist_sel, bist_addr, bist_men, bist_wen, bist_ren, bist_din, bist_bm
     - in
     - 1, 4, 9, 1, 1, 1, 64, 64
     - core_clk
     - memory test access
   * - bist_dout
     - out
     - 64
     - core_clk
     - memory test read data

Pilot stream
------------

The FFT sends every symbol, reference or not, as 600 words with pilot_first on the first. The tags are read only with
pilot_first. The block keeps the reference positions of reference symbols (specification, Subcarriers and reference
positions) and takes the other words without using them. pilot_ready is 1 whenever the block can take a word. It is 0
while fe_rst_n is asserted, while core_rst_n is asserted from the second or third fe_clk edge after it asserts, while
either side of the pilot path flushes after a reset, and while the pilot FIFO is full. The fe side learns of a core
reset through a flag synchronised in two stages, and words taken before pilot_ready falls are dropped with the symbol
that the reset cuts. During a BIST session pilot_ready stays 1, and the words are taken and dropped. In normal
operation the FIFO never fills.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - short symbol (pilot_first before 600 words)
     - the new symbol starts. A short reference symbol of a mapped subframe, taken while the block is enabled and a
       pilot bank is free, has fewer than 300 pilots and is dropped. STATUS.stream_error is set and STREAM_ERRORS
       counts it when the next reference tag word reaches the core side
   * - long symbol (more than 600 words)
     - words after the 600th are taken and ignored
   * - words before the first pilot_first after reset
     - taken and ignored
   * - subframe not in the MBSFN map, or CTRL.enable = 0
     - the symbol is dropped without an error
   * - reference symbol while both pilot banks are busy
     - the symbol is dropped, STATUS.symbol_dropped is set and DROPPED_SYMBOLS counts it
   * - reference symbol during BIST
     - dropped without an error

AHB-Lite slave
--------------

Only 32-bit accesses (HSIZE = 2) are supported. A byte or halfword access ends with the two-cycle ERROR response
and has no effect. An unmapped address reads 0 and ignores writes, with OKAY. IDLE and BUSY transfers get a zero
wait state OKAY. Fabric-side registers answer with no wait state. Core-side registers pass through the request and
acknowledge handshake and take about 6 to 10 hclk cycles, with HREADYOUT low meanwhile.

An access to a core-side register while core_rst_n is asserted or its effect is still being flushed, or an access
in flight that the core had not yet performed when core_rst_n asserts, ends with ERROR, and a write ended with ERROR
has no effect. An access that the core had already performed, with its acknowledge still crossing when core_rst_n
asserts, ends with OKAY and its true read data, within 4 hclk cycles of the reset. The core reset flag reaches the
slave in two hclk edges, or three when the first edge takes the change late, and the response takes one more cycle.
The slave takes an access in the first hclk cycle after hresetn is released.

Registers
---------

Fabric side (hclk):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5345_0001
   * - 0x004
     - IRQ_ENABLE
     - RW
     - [0] report, [1] overflow; reset 0
   * - 0x008
     - IRQ_STATUS
     - RO
     - [0] report FIFO not empty, [1] report overflow flag (synchronised copy)
   * - 0x00C
     - REPORT_DATA
     - RO
     - reading pops one word; 0 and no pop when empty
   * - 0x010
     - REPORT_LEVEL
     - RO
     - [5:0] words in the FIFO (0 to 32), as seen by hclk

irq = (IRQ_ENABLE[0] and IRQ_STATUS[0]) or (IRQ_ENABLE[1] and IRQ_STATUS[1]), from a flop.

Core side (core_clk, through the handshake):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value 0 unless stated)
   * - 0x040
     - CTRL
     - RW
     - [0] enable; [1] tracker_reset, write 1 to clear every site's lock, D and estimate (reads 0)
   * - 0x044
     - STATUS
     - RO, W1C
     - [0] report_overflow W1C, [1] stream_error W1C, [2] symbol_dropped W1C, [3] busy RO (an integration is open
       or its copy, extraction or reports run, with no gap between them; it is 0 for one core cycle between the last
       report of an integration and the open of the next when a symbol waits), [4] bist RO
   * - 0x048
     - INT_CONFIG
     - RW
     - [5:0] L, integration length in subframes, clamped to 1..40 on write, reset 40; [14:8] N, symbol limit
       (0 for none)
   * - 0x04C
     - MBSFN_ID
     - RW
     - [7:0] N_ID
   * - 0x050
     - MBSFN_MAP0
     - RW
     - [9:0] frames with frame mod 4 = 0, [19:10] mod 4 = 1, [29:20] mod 4 = 2; bit i is subframe i
   * - 0x054
     - MBSFN_MAP1
     - RW
     - [9:0] frames with frame mod 4 = 3
   * - 0x058
     - THRESHOLD
     - RW
     - [31:0] extraction stop level on peak power
   * - 0x05C
     - LOOP_CONFIG
     - RW
     - [3:0] DELAY_SHIFT, reset 2; [12:8] DOPPLER_SHIFT, reset 11; [18:16] ITER_MAX, clamped to 1..4, reset 4
   * - 0x060
     - SITE_ENABLE
     - RW
     - [15:0] one bit per site, reset 0xFFFF
   * - 0x064
     - INTEGRATIONS
     - RO
     - [15:0] integrations completed since reset, [31:16] symbols in the last one
   * - 0x068
     - ERRORS
     - RO
     - [15:0] DROPPED_SYMBOLS, [31:16] STREAM_ERRORS, saturating
   * - 0x070, 0x074
     - SITE_SHIFT
     - RW
     - 4 bits per site, site 0 in [3:0] of 0x070, site 8 in [3:0] of 0x074
   * - 0x078
     - PERF_SYMBOL
     - RO, write clears
     - [15:0] worst cycles from a symbol's correlation start to its last write-back. A write to PERF_SYMBOL or
       PERF_LATENCY clears both
   * - 0x07C
     - PERF_LATENCY
     - RO, write clears
     - [7:0] worst accumulator write-back latency, [15:8] worst extraction iteration latency (cycles)
   * - 0x080 + 4s
     - SITE_SEED[s]
     - RW
     - [30:0] signature seed of site s
   * - 0x0C0 + 4s
     - SITE_TRACK[s]
     - RW
     - [15:0] D, bins x 256 (RO); [31:16] Doppler estimate, written by software or the tracker; a write also
       clears the site's lock
   * - 0x100 + 4j
     - PSF[j]
     - RW
     - [15:0] point-spread tap j (offset j - 8), j = 0 to 16

Report records
--------------

Each extracted site gives one record of six words, published to the report FIFO in one step, so the read side sees
whole records only.

.. list-table::
   :header-rows: 1

   * - Word
     - Fields
   * - 0
     - [3:0] site, [6:4] echoes found (0 to 4), [7] locked after this update, [15:8] integration number mod 256,
       [31:16] symbols in the integration
   * - 1 to 4
     - echo i: [6:0] bin, [31:8] power[31:8]; 0 for an echo not found
   * - 5
     - [15:0] D after this update, [31:16] Doppler estimate after this update

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - configuration written while in use
     - each field is sampled where it is used: CTRL.enable, MBSFN_MAP and MBSFN_ID at each tag word, INT_CONFIG
       when an integration opens, SITE_SEED at each pass start, SITE_SHIFT at the copy pass, THRESHOLD, ITER_MAX and
       SITE_ENABLE at each site's extraction start, LOOP_CONFIG at each tracker update. A write lands between two
       uses, never inside one
   * - PSF written during a subtraction
     - each tap is read from the table when it is used, so one subtraction can mix old and new taps. Write PSF
       while STATUS.busy is 0 to avoid that
   * - SITE_TRACK written in the cycle of a tracker update of that site
     - the software write wins; the site is unlocked. The update's record shows the tracker's D, the written
       estimate and locked 0
   * - CTRL.tracker_reset in the cycle of a tracker update
     - the order is free. The update applies whole, before or after the reset
   * - report FIFO full
     - a record that does not fit whole is dropped, and STATUS.report_overflow and IRQ_STATUS[1] are set; the
       tracker never waits
   * - REPORT_DATA read while a record is written
     - the read sees only published records; the order is free between a pop and a new record landing
   * - REPORT_DATA read when empty
     - returns 0, pops nothing, OKAY
   * - interrupt against a new report
     - irq is a level from the FIFO state, so a record landing as software empties the FIFO keeps irq high
   * - report_overflow cleared as another record is dropped
     - the set wins
   * - reference symbol while both pilot banks are busy
     - dropped and counted (Pilot stream)
   * - pilot_first early, short and long symbols
     - see Pilot stream
   * - INT_CONFIG changed during an integration
     - the open integration keeps the value it opened with
   * - CTRL.enable cleared during an integration
     - the integration is abandoned at once: no copy pass, no extraction, no report. Tracker state and phases are
       kept. The next accepted symbol after enable is set again opens a fresh integration with dt = 0. A symbol
       whose tag word was taken while enabled, or a whole symbol waiting in its bank, is kept whole, and once enable
       is set again it is correlated as the first symbol of the fresh integration, with dt = 0
   * - CTRL.enable cleared, or BIST entered, after an integration has closed (during its copy pass, extraction or
       reports)
     - the copy pass, extraction and reports stop at once. Records already published stay, and no partial record is
       published. INTEGRATIONS has counted the integration if its copy pass had ended. A site whose tracker update
       was already stored keeps it, even when its record is not published
   * - BIST entry and exit
     - see Memory test
   * - any access while the logic behind its port is in reset
     - pilot_ready is 0, from the second or third fe_clk edge after core_rst_n asserts (Pilot stream); core-side AHB
       registers answer ERROR; fabric-side AHB registers behave normally unless hresetn is asserted, when HREADYOUT
       is 1 and nothing is taken

Memory test
-----------

bist_* inputs are registered at the port. bist_sel picks one macro: 0 to 3 are the accumulator banks, 4 to 7 the
residual banks and 8 and 9 the pilot banks. A 32-bit macro uses bits [31:0] of bist_din and bist_bm and returns its
data on bist_dout[31:0] with [63:32] zero.

Entry and exit are staged inside the block. An access (bist_men = 1) sampled 3 or more core cycles after the edge
that first samples bist_en = 1 is performed, and earlier ones are dropped. The memory test controller must end its
accesses at least 1 cycle before dropping bist_en. Read data appears on bist_dout 4 core cycles after the cycle in
which bist_men and bist_ren were sampled at the port, and holds until the next read.

Entering BIST abandons the current integration, invalidates both pilot banks and stops the correlator, extractor and
tracker. After bist_en falls, the functional enables stay low for two more cycles, then the block discards pilots
until the next tag word and opens a fresh integration, with dt = 0, with the next accepted symbol. Profiles and
residuals left by the test are never used, because every integration's first symbol writes without adding.
