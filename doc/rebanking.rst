Profile store rebanking
=======================

The plan held the whole profile store, 16 sites x 128 bins x 64 bits, in one RM_IHPSG13_1P_2048x64_c2_bm_bist. The
new memory release withdraws that macro, so we build the store from four RM_IHPSG13_1P_512x64_c2_bm_bist banks and
keep every cycle latency of the plan.

Bank map
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Bank
     - Word
     - Data
   * - profile (accumulator)
     - 4 x RM_IHPSG13_1P_512x64_c2_bm_bist
     - site[3:2]
     - {site[1:0], bin[6:0]}
     - I in [31:0], Q in [63:32]
   * - residual
     - 4 x RM_IHPSG13_1P_512x32_c2_bm_bist
     - site[3:2]
     - {site[1:0], bin[6:0]}
     - I in [15:0], Q in [31:16]

Each group of four sites owns one accumulator bank and the residual bank paired with it, so the copy pass runs the
four pairs in parallel in 512 cycles plus the pipeline.

Latencies kept
--------------

The correlator drains its 32 results per pass in the site order 0, 4, 8, 12, 1, 5, ..., so consecutive updates go to
consecutive banks. The read-modify-write reads in cycle R, captures the data at the bank's DOUT pins in R+1, runs the
four-way bank mux and the 32-bit parallel-prefix add in R+2 and writes in R+3. In R+3 bank k writes while that
cycle's read goes to bank k+1, so a single-port bank never sees a read and a write together. A latency of 4 would put
them on the same bank.

.. list-table:: Latencies, signoff-11's bench check
   :header-rows: 1

   * - Bench figure
     - Limit
     - Measured
   * - writeback_cycles
     - 5
     - 3
   * - extract_cycles
     - 10
     - 8
   * - symbol_cycles
     - 38,400
     - 19,244

What it cost
------------

The kit still ships the withdrawn macro's LEF, so both sizes are measured. In rec-6 the four banks stand as a 2 x 2
block on the north edge, banks 0 and 1 in the upper row, with a logic channel between the rows and a 150 um gap
between the columns. The gaps are not kept free of cells, and the one in the lower row holds 69 cells other than fill
and decap.

.. list-table:: Area, kit LEFs and the rec-6 database
   :header-rows: 1

   * - Item
     - Size (um)
     - Area (um2)
   * - RM_IHPSG13_1P_2048x64_c2_bm_bist (withdrawn)
     - 784.48 x 626.70
     - 491,634
   * - 4 x RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4 x 784.48 x 191.34
     - 600,410, that is 108,776 (22.1%) more
   * - logic channel between the bank rows
     - 1718.96 x 179.92
     - 309,275, of which 88,033 in 6,197 cells other than fill (28%)
   * - gaps between the columns, one in each bank row
     - 2 x 150.00 x 191.34
     - 57,402
   * - outline of the bank block with channel and gaps
     - 1718.96 x 562.60
     - 967,087

The channel holds all 256 read registers, all 64 sum registers and the four bank selects. It also holds
the 128 copy registers, which the flow now moves beside their rounding logic before the scan stitch, and a buffer for
each of the 564 BIST input pins of the four banks.

.. list-table:: Setup slack on the accumulator paths, signoff-11, function
   :header-rows: 1

   * - Path
     - Endpoints
     - Slow (ns)
     - Missing at slow
     - Typical / fast (ns)
   * - bank mux and add, read registers and bank select to the sum registers
     - 64
     - +0.144 (bist_read_data[225] to write_data[63])
     - 0
     - +3.388 / +5.195
   * - copy, read register through round and saturate to the copy registers
     - 128
     - +0.187 (copy_round_shift[4] to copy_data[54])
     - 0
     - +3.451 / +5.297

Neither path sets the block's worst setup slack, which is +0.113 ns at the slow corner on a tracker path from the
loop configuration register (loop_config.q[4] to record_estimate[12]). The bank mux and add keep 0.144 ns, and the
worst path into the copy registers starts at the per-site shift rather than at a read register. The worst capacitance
pin of the block is the copy register copy_data[48], at 293.6 fF against 300 at the slow corner.

Hold at the banks is the block's tightest hold. write_data[61] reaches A_DIN[61] of bank 2 with 0.042 ns to spare at
the fast corner and 0.159 ns at the slow corner. No input pin of the four banks misses hold at either corner (0 of
864).

Four banks also bring four BIST selects and four macro clock pins, which hang on a clock branch of their own.

Keeping the withdrawn macro out
-------------------------------

The set-up script builds the flow's memory list from the installed kit and leaves the 2048x64 shape out, so an
instance of it stops synthesis and floorplanning.

.. list-table:: Withdrawn macro checks
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - ``make withdrawn-check`` in rec-6, at commit 831abb2
     - the RTL, and a copy with sram_512x64 changed to the 2048x64
     - 5 passed, 0 failed. With the filter taken out of the memory list 3 items fail, as they must
   * - ``make targets-check`` in rec-6
     - rec-6 database, netlist and GDS
     - 9 passed, 0 failed
   * - count on rec-6's final views
     - 6_final.v, 6_final.def and 6_final.gds
     - no mention of RM_IHPSG13_1P_2048x64 in the netlist or DEF and no GDS cell of that name, 4 x 512x64 and 6 x
       512x32 in each
   * - ``make targets-check-bad`` in rec-6
     - a 512x64 renamed to the 2048x64 in rec-6's DEF and in its netlist, and a GDS that holds the 2048x64 cell
     - each fails on its own item, as it must
   * - signoff-11 faults check
     - withdrawn-check with the unfiltered memory list
     - fails with "FAIL withdrawn macro is not in the memory list", as it must
   * - release-1 faults check
     - a 2048x64 in rec-6's netlist, in its DEF and in its GDS, one at a time
     - targets-check fails on each with the item that names it, as it must

Release 1.0.1 has 1.0's layout. In its run of record rec-7, withdrawn-check gave 5 passed and targets-check 9 passed
(own-12), and the same faults failed their checks as they must, each in its own copy of the project (signoff-12 and
release-2).
