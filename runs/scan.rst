Scan shift simulation
=====================

The netlist carries eight scan chains, stitched by location after global placement: chains 0 to 5 on core_clk, 6 on
fe_clk and 7 on hclk. Each run shifted every chain at once in a gate-level simulation and traced the same chains
through the netlist text, both against the chain file written by the stitching stage.

No final netlist exists yet. scan-1 used a frozen netlist and chain file of the stitching stage (3_2_stitch), in
which the flops still hang on the clock ports and the clock gates::

    make -f flow/flow.mk -f tests/scan/scan.mk scan-sim SFN_BUILD=build/scansim-dev \
      SCAN_NETLIST=build/scansim-dev/3_2_stitch.v SCAN_CHAINS=build/scansim-dev/scan_chains.json

scan-2 used the netlist written from the database after clock tree synthesis and repair (4_3_repair), with its own
chain file from a later stitching run. It has 2750 clock buffers (sg13g2_buf_16) and 317 hold cells
(sg13g2_dlygate4sd3_1)::

    make -f flow/flow.mk -f tests/scan/scan.mk scan-sim SFN_BUILD=build/scansim-cts \
      SCAN_NETLIST=build/scansim-cts/4_3_repair.v SCAN_CHAINS=build/scansim-cts/scan_chains.json

Bench
-----

The bench holds test_mode and scan_en at 1 and the three resets high, and clocks core_clk, fe_clk and hclk together at
40 ns. Each chain gets its own PRBS31 sequence, so two exchanged chains of equal length do not match. The shift runs
for twice the longest chain plus 64 cycles (3754 cycles), and in cycle c every scan_out[k] is compared with the bit
applied to scan_in[k] in cycle c minus the chain length from the file. Comparison starts once the chain has filled, and
an unknown output counts as a mismatch. A failing chain is then looked up in the last 64 output bits against every
chain's pattern at every delay, which tells a wrong length from an exchange or a break.

The link trace follows each chain from scan_in[k] through buffers, delay cells and assignments, from SCD to Q, until it
reaches scan_out[k]. It fails on a fork, a loop, a dead end, a different order from the chain file or a scan flop that
is on no chain.

The simulator is Icarus with the kit's cell models and the functional SRAM models. Two properties of the tools set
this up:

- Icarus evaluates a zero-delay clock tree one buffer at a time. In a three-flop test with six buffers in front of
  the middle flop, that flop took the new Q of its predecessor in every cycle. The make target writes a copy of the
  kit's cell models under the build folder with a 1 ns delay on every flop and latch output, and with that copy the
  same test shifted correctly. The netlist of scan-2 also passed with the unchanged models, although its core_clk
  flops sit 14 to 17 cells (buffers and clock gates) below the port. The loss depends on the event order in Icarus,
  so the copy stays in.
- Verilator leaves the delayed nets of the models' timing checks undriven, so in the same three-flop test no flop ever
  changed. With those nets assigned in a model copy it shifted correctly, but building the full netlist took 2240 s
  (4 jobs), against 10 s for Icarus.

Results
-------

Both runs gave the same figures.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length
     - Linked
     - Bits compared
     - Mismatches
   * - 0 to 4
     - core_clk
     - 1844 each
     - 1844 each
     - 1910 each
     - 0
   * - 5
     - core_clk
     - 1845
     - 1845
     - 1909
     - 0
   * - 6
     - fe_clk
     - 603
     - 603
     - 3151
     - 0
   * - 7
     - hclk
     - 132
     - 132
     - 3622
     - 0

::

    SCAN LINKS 11800 scan flops in the netlist, all on the chains
    SCAN LINKS PASS
    SCAN shifting 3754 cycles of 40.0 ns, test_mode=1, scan_en=1, resets inactive
    SCAN PASS 8 chains

scan-1 took 8 min 14 s, of which the link trace took about 5 s, compilation about 10 s and the shift 481 s on one
core. scan-2 took 8 min 11 s, with 479 s for the shift.

Broken chains
-------------

scan-sim-bad exchanges the SCD connections of chains 1 and 2 at position 900 in a copy of the netlist. The chains
trade their tails and keep their lengths, so a length count alone would pass them. Both checks failed, as required::

    SCAN LINKS chain 1 (core_clk): 1844 in the file, 1844 linked, FAIL the path ends after position 1844 at scan_out[2]
    SCAN LINKS chain 2 (core_clk): 1844 in the file, 1844 linked, FAIL the path ends after position 1844 at scan_out[1]
    SCAN chain 1: length 1844, 1910 bits compared, 913 mismatches
    SCAN FAIL chain 1: its last 64 bits are the pattern of chain 2 delayed by 1844 cycles
    SCAN chain 2: length 1844, 1910 bits compared, 913 mismatches
    SCAN FAIL chain 2: its last 64 bits are the pattern of chain 1 delayed by 1844 cycles
    scan-sim-bad: the swapped chains fail both checks, as they must (bad/run/links.log, bad/run/run.log)

The other six chains passed in the same run. The target took 8 min 21 s on the scan-1 netlist.

Two more faults were simulated on the scan-1 netlist outside the make targets, with the same bench:

.. list-table::
   :header-rows: 1

   * - Fault
     - Link trace
     - Shift
   * - SCD of chain 7 position 60 tied to 1'b0
     - 60 linked, path ends at no scan_out port
     - 1813 mismatches, no pattern found at any delay
   * - chain 7 given as 133 flops (+length7=133)
     - not run
     - 1846 mismatches, pattern of chain 7 delayed by 132 cycles

Not checked
-----------

- The final netlist after routing has not been simulated. scan-sim-bad has run only on the scan-1 netlist.
- The simulation has no cell timing, so shift hold margins and the scan enable tree are left to static timing.
- Only the shift is simulated. Capture with scan_en low, and the clock gates' enables outside shift, are not.
- The three clocks are in phase, and the resets stay high throughout. The reset paths in test mode are exercised only
  in that they keep every flop out of reset.
- The link trace treats only buffers, delay cells and assignments as transparent, so an inverter pair inserted by a
  later stage would fail it although the shift would pass.

scan-3, routed netlist
----------------------

``make scan-sim`` on 6_final.v of the routed run (route-6), with the chain file of its stitch stage::

    SCAN LINKS chain 0 (core_clk): 1844 in the file, 1844 linked, ok      (and the same for chains 1 to 7)
    SCAN shifting 3754 cycles of 40.0 ns, test_mode=1, scan_en=1, resets inactive
    SCAN chain 0: length 1844, 1910 bits compared, 0 mismatches
    SCAN chain 5: length 1845, 1909 bits compared, 0 mismatches
    SCAN chain 6: length 603, 3151 bits compared, 0 mismatches
    SCAN chain 7: length 132, 3622 bits compared, 0 mismatches
    SCAN PASS 8 chains

The shift took 677 s beside the sign-off run. scan-sim-bad was not repeated on this netlist; it ran on the stitched
netlist (see above).

Scan enable timing in shift
---------------------------

In shift, test_mode alone is held by case analysis, and scan_en has 4.3 ns of outside delay on each of the three
clocks, from each clock's mean arrival. A path from scan_en's delay on one clock to a flop of another domain is a
crossing and takes the crossings' 8.68 ns bound, which counts the outside delay and the mean arrival of the launching
clock (1.3 ns for fe_clk, 2.6 ns for core_clk on these layouts). The bound therefore leaves the tree about 2.8 ns to
the core domain's pins, from fe_clk's delay, and about 1.5 ns to the fe_clk and hclk pins, from core_clk's, while the
40 ns shift period itself leaves over 30 ns.

.. list-table:: scan_en's worst crossing in shift, slow corner
   :header-rows: 1

   * - Run
     - Tree
     - Worst crossing (ns)
     - Parasitics
   * - scanen-1 (rec-9, sign-off)
     - built by design repair: rows of up to 25 sg13g2_buf_1, 19.3 ns to the tracker's clock gates
     - -16.42, 13,335 endpoints
     - sign-off's extraction
   * - scanen-2 (trial of d83205f's stitch, tree stage)
     - by location, eight pins to a buffer, the fe_clk and hclk pins on their own tree
     - -0.74, into the accumulator's clock gates after 3.4 ns of tree
     - placement estimates scaled by 1.25
   * - scanen-3 (rec-10, detailed route before the ECO)
     - as scanen-2, from a clean rebuild
     - -0.13, into report FIFO entries (TNS -1.18 ns over all of shift)
     - the flow's extraction
   * - scanen-4 (rec-10 after its first ECO round, sign-off)
     - as scanen-3, repaired by the round in the functional clocks
     - -0.054, 24 endpoints, into the report FIFO's read pointer
     - sign-off's extraction
   * - scanen-5 (rec-11 after its second ECO round, sign-off)
     - as scanen-3, with the fe_clk and hclk tree one size up on a root of its own beside the port buffer (a7fef7d)
     - +0.065 at the slow corner, and sign-off's setup check in shift passes at every corner
     - sign-off's extraction (signoff-13, ports-1)

On rec-10's routed wires scan_en reaches the pilot FIFO's clock gates 7.06 ns into the fe_clk period and the
tracker's clock gates 9.44 ns into the core period, against 40 ns, and its worst hold in shift is +0.19 ns (fe_clk,
fast). The ECO times the same crossings, since scan_en's maximum also stands in the flow's sessions.

On rec-11 scan_en's worst hold in shift is +0.190 ns at the fast corner (ports-1), and sign-off's hold misses in
shift are the memory test inputs', not scan_en's.
