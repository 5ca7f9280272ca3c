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

.. list-table:: Latencies, bench-2 (signoff-5's bench gave the same figures)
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

The kit still ships the withdrawn macro's LEF, so both sizes are measured. In eco-4 the four banks stand as a 2 x 2
block on the north edge, banks 0 and 1 in the upper row, with a logic channel between the rows and a 150 um gap
between the columns. The gaps are not kept free of cells, and the one in the lower row holds 34 cells other than fill
and decap.

.. list-table:: Area, kit LEFs and the eco-4 database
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
     - 1718.96 x 200.08
     - 343,930, of which 147,342 in 7,793 cells other than fill (43%)
   * - gaps between the columns, one in each bank row
     - 2 x 150.00 x 191.34
     - 57,402
   * - outline of the bank block with channel and gaps
     - 1718.96 x 582.76
     - 1,001,741

The channel holds 244 of the 256 read registers, all 64 sum registers and the bank selects. The 128 copy registers
stand below the lower bank row.

.. list-table:: Setup slack on the accumulator paths, signoff-5, function
   :header-rows: 1

   * - Path
     - Endpoints
     - Slow (ns)
     - Missing at slow
     - Typical / fast (ns)
   * - bank mux and add, read registers and bank select to the sum registers
     - 64
     - -0.010 (add_select[1] to write_data[62])
     - 1
     - +3.376 / +5.158
   * - copy, read register through round and saturate to the copy registers
     - 128
     - -0.262 (bist_read_data[70] to copy_data[46])
     - 19
     - +3.105 / +5.018

The worst path of the block is the copy path, which does not pass through the bank mux. Its read register stands in
the channel, while the rounding logic and the copy register stand below the lower bank row. Its net runs down on
Metal4 about 11 um east of accumulator bank 3, with no wire over a bank, and carries 378 fF (1.10 ns at the slow
corner). The read registers also carry the worst capacitance miss of the block (bist_read_data[142], 357.3 fF against
300 at the slow corner). Hold at the banks is met, with 0.101 ns at the slow corner on A_BIST_DIN of bank 2 and on
A_DIN of bank 3.
The 23 endpoints that miss setup in signoff-5 are these 20, two correlator site totals and one CORDIC register.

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
   * - ``make withdrawn-check``, on the frozen RTL of ac1f451
     - the RTL, and a copy with sram_512x64 changed to the 2048x64
     - 5 passed, 0 failed. With the filter taken out of the memory list 3 items fail, as they must
   * - ``make targets-check`` (own-4)
     - eco-4 database, netlist and GDS
     - 9 passed, 0 failed
   * - count on signoff-5's copy of eco-4
     - 6_final.v, 6_final.def and 6_final.gds
     - no mention of RM_IHPSG13_1P_2048x64 in the netlist or DEF and no GDS cell of that name, 4 x 512x64 and 6 x
       512x32 in each
   * - ``make targets-check-bad``
     - a 512x64 renamed to the 2048x64 in the DEF and in the netlist, and a GDS that holds the 2048x64 cell, on the
       stand-in views of targets-1 and on eco-3 (own-4)
     - each fails on its own item, as it must
