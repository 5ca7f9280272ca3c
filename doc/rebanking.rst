Profile store rebanking
=======================

The plan held the whole profile store, 16 sites x 128 bins x 64 bits, in one RM_IHPSG13_1P_2048x64_c2_bm_bist. The
new memory release withdraws that macro after it failed qualification. We now build the store from four
RM_IHPSG13_1P_512x64_c2_bm_bist banks and keep every cycle latency of the plan.

Map
---

.. list-table::
   :header-rows: 1

   * - Store
     - Macro
     - Bank
     - Word
   * - Profile (accumulator)
     - 4 x RM_IHPSG13_1P_512x64_c2_bm_bist
     - site[3:2]
     - {site[1:0], bin[6:0]}, I in [31:0], Q in [63:32]
   * - Residual
     - 4 x RM_IHPSG13_1P_512x32_c2_bm_bist
     - site[3:2]
     - {site[1:0], bin[6:0]}, I in [15:0], Q in [31:16]
   * - Pilot
     - 2 x RM_IHPSG13_1P_512x32_c2_bm_bist
     - ping-pong
     - pilot index

Each group of four sites owns one accumulator bank and the residual bank beside it, so the copy pass runs the four
pairs in parallel in 512 cycles.

Latency kept
------------

The correlator drains its 32 results per pass in the site order 0, 4, 8, 12, 1, 5, ..., so consecutive updates go
to consecutive banks. The read-modify-write takes three cycles: read, capture at the bank's DOUT pins, four-way
bank mux with the 32-bit parallel-prefix add, write. The write of cycle R+3 then goes to bank k while the read of
that cycle goes to bank k+1, so a single-port bank never sees a read and a write together. A latency of 4 would put
them on the same bank. The write-back latency is 3 cycles against a limit of 5, and the block's own counter reports
it to the bench.

What it cost
------------

- A four-way mux now sits in front of the adder, on read data from four macros spread along the north edge. We
  register every read at the pins and keep the bank mux and the adder within one cycle of about 6.5 ns.
- Four macros instead of one add BIST select lines and four times the macro clock pins. The BIST port addresses the
  banks as four memories.
- The macro area rises from one 2048x64 to four 512x64, and the floorplan places them as a 2 x 2 block on the north
  edge with the logic channel between the rows.

Keeping the withdrawn macro out
-------------------------------

The set-up script builds the flow's memory list from the installed kit and leaves the 2048x64 shape out, so an
instance of it stops synthesis and floorplanning. A make target shows that on a copy of the RTL with one wrapper
changed, and a check holds the netlist, DEF and GDS free of it.
