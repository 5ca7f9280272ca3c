Placement
=========

place-1 placed the full netlist of about an hour before the final RTL on the designed floorplan (accumulator banks 2 x 2 on the north edge,
residual banks 2 x 2 in the southeast, pilot banks on the west edge, the 250 um keep-out in the northeast). The
slow corner missed by 0.343 ns over 13 endpoints, all from one register::

    Startpoint: u_extractor.echo_site[3]
    ... sg13g2_nor2_1  slew 1.29 ns  fanout 7

A two-input NOR drove seven loads with 1.29 ns of slew, because tie cells and the test-control nets were left out of
the repair after global placement. We added tie-cell and port-buffer repair after global placement, with case
analysis lifted for that repair only.

place-2, on the same floorplan and the final RTL of this pass, gave::

    timing: core_clk slow WNS -0.013 ns TNS -0.013 ns, 1 failing endpoints
    timing: fe_clk slow WNS 10.255 ns TNS 0.000 ns, 0 failing endpoints
    timing: hclk slow WNS 4.312 ns TNS 0.000 ns, 0 failing endpoints

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - core_clk WNS (ns)
     - -0.343
     - -0.013
   * - core_clk TNS (ns)
     - -1.3
     - -0.013
   * - failing endpoints
     - 13
     - 1
   * - placed cells
     -
     - 83,712
   * - utilization
     - 58%
     - 58%

The worst path is now ``u_extractor.echo_site[2]`` to ``u_extractor.square_low_q[14]``. The flow repairs only design
rules at placement, with no timing repair yet. Still open from this run:

- Fast-corner hold is -0.23 ns at the SRAM input pins, before any clock tree. Review finding R9's macro clock lead and
  hold cells are for the full pass.
- Five A_DOUT pins of accumulator bank 2 are above their 0.06 pF limit, because their read registers sit far from
  them, and the 130 um channel between the accumulator rows is sparsely filled. The read registers need to be kept
  in that channel.
- Scan flops are swapped but not stitched; their scan pins are open until then.

The early sign-off run on this database (``signoff run --early``) passed lock, sdc (24 items), constrained and
exceptions, with SIGNOFF PARTIAL.

place-3
-------

place-3 is the placement of the frozen RTL on the final floorplan of this pass (column gaps of 150 and 100 um,
core_clk in the middle of the south edge), with the scan chains stitched by location after global placement
(``make place``). Stitching added 2,203 buffers on 97 nets, mostly the scan enable's tree::

    scan: chain 0 on core_clk, 1844 flops   (chains 1 to 4 the same, chain 5 1845)
    scan: chain 6 on fe_clk, 603 flops
    scan: chain 7 on hclk, 132 flops
    timing: core_clk slow WNS 0.136 ns TNS 0.000 ns, 0 failing endpoints
    timing: fe_clk slow WNS 10.015 ns TNS 0.000 ns, 0 failing endpoints
    timing: hclk slow WNS 3.766 ns TNS 0.000 ns, 0 failing endpoints

Placed area is 2,536,866 um2 (58%). After the tree, the macro branches, the reset trees of sg13g2_buf_8 and repair at
both corners it is 2,706,986 um2 (62%), with slow setup at -0.004 ns and hold at +0.031 ns (slow) and +0.030 ns
(fast) on placement parasitics.

Accumulator fence (place-4 to place-9, cts-3 to cts-5)
-------------------------------------------------------

The routed layouts up to eco-4 placed the rounding logic and the copy registers, and much of the bank mux, south of
the lower accumulator bank row, so their wires crossed bank 3 on TopMetal1, which the third ECO round could not
route. From place-4 on, the accumulator datapath is held in the channel between the bank rows by an exclusive
region. Its cells are found backwards from the D pins of write_data and copy_data (flow/load.tcl): 3,814 cells of
52,360 um2 before scan, with the 256 read registers and the add_select and copy_round_shift registers. The channel
is sized from that area at a cell density of 0.2 plus 10 um of pin access along each bank row, 179.7 um against the
200 um at freeze. All runs are on the frozen netlist, with 8 threads, in a build folder of their own.

- place-4 stopped at the start of global placement::

      [INFO GPL-0015] Region area:                299765.784 um^2
      [INFO GPL-0017] Fixed instances area:       237713.616 um^2
      [ERROR GPL-0301] Utilization 111.890 % exceeds 100%.

  The placer counts every placement blockage of the core against a region's free area, and the NWell keep-out
  beside the ten SRAMs had been drawn as blockages. The keep-out is now a cut of the rows (cut_rows with halos of
  2.10 um and 2.415 um), and the region reads 61.6%.
- place-5 placed, but the timing-driven passes keep their buffers outside every group, so 41 cells failed
  legalization and a buf_8 on an adder carry stood at x = 132 um, 460 um west of its loads. Before any timing
  repair the worst path was -0.993 ns (43 endpoints, write_data[62]).
- place-6 dropped the kept buffers (-keep_resize_below_overflow 0): -9.069 ns over 2,164 endpoints, on under-sized
  nets of the derotator and the BIST block control. The kept buffers stay, and a cell outside the group whose
  every neighbour is inside moves into the fence and joins (149 and 120 cells in the next runs).
- place-7 gave -1.369 ns before repair. cts-3 on it: the accumulator macro clock branch arrived 1.510 ns against its
  target of 1.28 ns, and after repair and legalization the derotator's result registers bound at -2.031 ns. They had
  joined the fence, so the wire into the channel fell in the derotator's last stage, which is 8.6 ns of logic.
- place-8 keeps the derotator's registers outside the fence and puts the macro clock repeaters 1000 um apart. cts-4:
  the accumulator branch arrives at 1.280 ns, on target, and the repair reached -0.134 ns, but legalization took it
  to -0.658 ns. The worst path ran from the rounding logic to copy_data, whose registers global placement had drawn
  to the channel's east end toward the residual banks, up to 1,360 um away.
- place-9 moves each copy register beside the gate that drives its D pin before legalization. cts-5::

      after repair: slow setup -0.143 hold 0.031 ns
      legalized: slow setup -0.540 hold 0.032 ns
      repaired again: slow setup -0.340 hold 0.032 ns
      clock leaves: 2 buffers moved to their sinks, 2 nets still cross a macro
      macro clock: slow register mean 2.266 ns, lead 0.831 to 0.920 ns
      macro clock: fast register mean 1.128 ns, lead 0.263 to 0.436 ns

  The worst path is now inside the derotator's last stage, where the setup repair strung up to 30 sg13g2_buf_1
  rebuffer cells in a row (169 in the design).

.. list-table:: Slow corner core_clk setup before and after the fence (ns, placement parasitics, wires x 1.2 from cts-4)
   :header-rows: 1

   * - Run
     - Detailed placement
     - After the tree and repair
     - Worst endpoint after repair
   * - place-3, cts-2 (no fence)
     - +0.136
     - -0.004
     - not recorded
   * - place-7, cts-3
     - -1.369
     - -2.031
     - derotator result
   * - place-8, cts-4
     - -1.558
     - -0.658
     - copy_data
   * - place-9, cts-5
     - -1.229
     - -0.340
     - derotator result

The wires from cts-4 on are estimated at 1.2 times the placement estimate, so these figures are not comparable with
place-3's one for one.

cts-6 took the 153 rebuffer cells out after the first legalization and repaired again by sizing and pin swaps
alone. Setup fell to -1.214 ns, so the chains stay. The worst path runs from the derotator's ``stage_rows`` through
its last carry-save levels and 37-bit prefix adder (``product_sum``) to its result registers, about 2.5 ns of logic,
and through two chains of 8 and over 20 rebuffer cells, about 3 ns. Why the repair builds those chains on a path that
binds is not yet found. A change of ``dot_product``'s final add to the prefix adder was tried on the mistaken reading
that this path ran through it; the correlator lanes use ``dot_product`` and the derotator does not. Its bench run passed with the
same figures, and its synthesis and placement run was stopped once the mistake was seen. The change was taken back,
and the RTL stays frozen.

cts-7 was a probe on cts-5's database, not a stage: it took out the 91 rebuffer cells that sit in a row of them
(of 169), and a setup repair then read -0.179 ns where cts-5 read -0.340 ns, before legalization, with 92 rebuffer
cells after it. The repair stage now does this before its second pass (commit b8f07c8, not yet run as a stage).

gate-2: the gated RTL placed
----------------------------

gate-2 ran synthesis, floorplan, macros, scan insertion, grid, global placement, stitching and detailed placement
on the gated RTL of commit b660817 (the report FIFO, pilot FIFO, ingest, memory test, correlator and accumulator
groups; the extractor and tracker groups were merged after it), with the flow of release 1.0 and the new placement
report of the clock gate enables. Synthesis gave 207 clock gates (106 before) and 11,836 registers, in 3,053,022
um2 of cells against 3,123,652 um2 for 1.0's netlist, since registers behind an exact gate lose their hold muxes.

.. list-table:: gate-2 against rec-7, detailed placement, slow corner, ideal clocks
   :header-rows: 1

   * - Figure
     - rec-7 (1.0)
     - gate-2
   * - core_clk WNS / TNS (ns)
     - -1.23 / not kept
     - -0.495 / -7.805, 33 endpoints
   * - Global placement (s)
     - 896
     - 599
   * - Clock gate enables, worst slack with a lead of 1.0 ns (ns)
     - +2.212 over 106 gates
     - +0.459 over 207 gates, none failing

The placement report now times every enable against a gate clock 1.0 ns earlier than its registers' clock. The
worst enables are the derotator's rotation gate and its two product-sum gates (7.73 ns of logic against 8.18 ns
required), then the accumulator's update gate (+0.75 ns) and the lanes' phase gates (+0.77 ns). The lead of 1.0 ns
was read off the trees of tree-2, where most gates lead their registers by 0.6 ns and the product-sum gates by up to
1.4 ns, so those three enables are the ones to watch once the tree is built.

fence-1 to fence-3: a fence for the residual channel
----------------------------------------------------

rec-9's and rec-10's worst setup path runs from the echo extractor's site counter through the residual banks' read
mux into the squares, and its cells sit alternately in the channel between the residual banks and in the rows above
the upper banks (routing.rst, rec-9). These trials fenced the residual datapath into that channel as the accumulator's
is fenced. They ran in a trial clone of main at 6dd22c8 with the fence's sections uncommitted, up to the stage named,
with the clock fanout split and scan_en's edge tree of commits 78a8c72 and a7fef7d.

The residual datapath is found backwards from its end registers (squared_word, the squares, the cross products and
candidate_power, 150 bits) and from the banks' data, address and enable pins: 2,939 cells, 44,317 um2 after scan.

- fence-1 set the residual region before global placement, as the accumulator's is set. Global placement diverged
  (GPL-0305): the placer counts every placement blockage of the block (about 186,000 um2) against each region's free
  area, which left the residual region a negative free area.
- fence-2 set the fence after global placement and moved the datapath's cells to the nearest point inside it. The
  timing-driven passes had buffered the datapath's nets where its cells stood before, up to 370 um outside, so the
  site select ran out of the channel and back twice: -8.77 ns at cross_q[15] after detailed placement, and -13.97 ns
  in the repair stage, where the run was stopped.
- fence-3 also took out the placement buffers on the fenced nets (2,477) and let the repair buffer them again. After
  detailed placement the worst path read -7.01 ns, through unsized chains of buf_1 on the select and the squarer's
  30 gates. The repair stage went from -18.96 to -1.42 ns (rec-10's from -15.06 to -0.676) and then stopped in
  legalization with DPL-0017 on rebuffer35825, a repair buffer in the residual group, which then held 4,794 cells.
  Where that buffer stood was not read; a group cell standing far outside the channel is the likely cause, not a
  proven one.
- fence-b repeated fence-3 with the site mux's select in a register of its own (commit 3c9bf23), with group cells
  more than 10 um outside a channel's fence taken out of its group and joining cells moved inside the fence
  (commit 0274b5e). Its global placement moved 2,633 datapath cells into the fence and 2,430 other cells out, and
  took out 2,270 placement buffers. After detailed placement its five worst core_clk endpoints were the extractor's
  squares and cross products, -2.18 to -2.40 ns (square_low_i[15]).

rec-11's placement of the same netlist without the residual fence (routing.rst) read -0.83 ns after detailed placement,
at the accumulator's write_data, with no extractor endpoint among those that miss. fence-b was stopped at its tree
stage, and the residual fence was not kept in the flow.
