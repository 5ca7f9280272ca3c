Integration notes
=================

sfn_echo is one flat hard block with ten SRAM macros inside. The chip places it once, feeds it three asynchronous
clocks and three resets, and connects it to the FFT on the west edge and to the fabric, the memory test controller
and the scan controller on the south edge. The figures below are from signoff-11, the full sign-off run inside the
run of record rec-6 (one ``make signoff`` from a clean clone at commit 831abb2), or were measured on that run's copy
of the rec-6 database, netlist and timing reports, as each table says. signoff-11 ends SIGNOFF PASS in both modes at
the slow, typical and fast corners. The tightest margins inside the block are +0.113 ns of setup at the slow corner
and +0.042 ns of hold at the fast corner, and every port path meets its budget at every corner. Release 1.0.1 (commit
d3fd5ed) changes only the flow. Its run of record rec-7 rebuilt the same layout and views, and its sign-off run
signoff-12 gave the same figures, so the notes hold for 1.0.1 as they stand.

Main has since changed the RTL and the constraints (README, faults of the released commits). Its hand-off views in
views/ come from rec-14, main's layout at 8153b3b (runs/routing.rst). rec-15, one ``make signoff`` of main at
5ae3104, rebuilt the same layout and the same views, and its sign-off passes (signoff-17). The
sections Clocks (insertion and skew), Resets, Port budgets (hresetn and scan_en), Timing exceptions and Hand-off
views give main's constraints with the figures of rec-11, one ``make signoff`` of main at 0274b5e, whose sign-off
(signoff-13) ended SIGNOFF FAIL on setup, hold and one capacitance pin (README); they were not measured again on
rec-14, except where a sentence names rec-14. Every other figure is release 1.0's, as its table or sentence names
it. No release carries main's views yet.

Outline and pins
----------------

The die is 2477.76 x 1772.82 um and the core 2468.16 x 1765.26 um (signoff-11). Signal pins sit on the south and west
edges only. South pins are Metal2 rectangles 0.20 um wide and 0.72 um deep, west pins are Metal3 rectangles 0.72 um
deep and 0.20 um wide. South pins stand at least 1.92 um apart and west pins 1.68 um (rec-6 database, 318 south and
55 west signal pins, and two supply pins).

.. list-table:: Pin placement, rec-6
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Position along the edge (um)
   * - pilot_valid, pilot_data, pilot_first, pilot_frame, pilot_slot, pilot_symbol, pilot_ready
     - 53
     - west
     - Metal3
     - y 546.00 to 633.36
   * - fe_clk, fe_rst_n
     - 2
     - west
     - Metal3
     - y 663.60 and 635.04
   * - ahb_*, irq
     - 87
     - south
     - Metal2
     - x 1023.36 to 1499.52 (irq at 1023.36, ahb_haddr[10] at 1171.20, the other 82 from 1288.32), except
       ahb_haddr[1:0] and ahb_htrans[0] (unread) at x 30.72 to 34.56
   * - hclk, hresetn
     - 2
     - south
     - Metal2
     - x 1027.20 and 1025.28
   * - bist_*
     - 209
     - south
     - Metal2
     - x 72.96 to 1459.20, 162 of them above x 1029
   * - core_clk
     - 1
     - south
     - Metal2
     - x 1219.20, 19.7 um from the core's middle
   * - core_rst_n, test_mode, scan_en
     - 3
     - south
     - Metal2
     - x 685.44, 689.28 and 783.36
   * - scan_in[7:0], scan_out[7:0]
     - 16
     - south
     - Metal2
     - x 36.48 to 49.92 and 15.36 to 28.80

Keep-out
--------

The 250 um square at the north-east corner of the core (x 2222.96 to 2472.96 um, y 1519.04 to 1769.04 um) is
reserved for the chip's process monitor. It carries a hard placement blockage and routing obstructions on Metal1 to
TopMetal1, and no row enters it. The die edge lies 4.80 um further east and 3.78 um further north.

We counted what the rec-6 database holds in the square and on out to the die corner. As a control, the same count on
the 250 um square at the south-west corner of the core finds 11,425 instances, 67 rows, 1,484 supply shapes and
11,240 signal wire segments, so the query does see what is there.

.. list-table:: Keep-out contents, rec-6 database
   :header-rows: 1

   * - Item
     - In the square and up to the die corner
   * - instances, rows
     - 0, 0
   * - supply shapes
     - 0 (the three straps of each net over the square stop at y 1517.40 um, 1.64 um below it)
   * - signal wire segments, pins
     - 0, 0

TopMetal2 above the square is the chip's to use or leave.

Supplies, IR drop and power
---------------------------

The block routes signals on Metal2 to TopMetal1 and has nothing on TopMetal2 (signoff-11 routing check, 0 um of
TopMetal2). Its supply pins are its vertical TopMetal1 straps, 2.2 um wide at a 75.6 um pitch per net, with VDD and VSS
alternating 37.8 um apart. VDD has 32 straps and VSS 33, each over the full height of the die except the three of
each net that stop short of the keep-out. TopMetal2 is left to the chip, whose grid connects to the straps from above.
An east-west TopMetal2 grid crosses every strap.

IR drops of the chip and of the block add, so the block is held to a share of 3% of the supply, the specification's
limit. At 1.20 V that share is 36 mV. The chip's grid must bring the supply to the TopMetal1 straps within the chip's
own budget less that share. We recommend budgeting against the 3% share rather than the measured drop, which belongs
to this layout.

.. list-table:: Static IR drop at the workload power, signoff-11 (typical corner, ideal supplies at the TopMetal1 pins)
   :header-rows: 1

   * - Net
     - Pin shapes fed
     - Worst drop
     - Share used
     - Worst place
   * - VDD
     - 93
     - 1.41 mV (0.118%)
     - 4% of 36 mV
     - clkbuf_8_175__f_core_clk_regs at (2466.96, 522.147) um, at the east edge of the core
   * - VSS
     - 96
     - 1.59 mV (0.132%)
     - 4% of 36 mV
     - clkbuf_6_52_0_core_clk_regs at (1642.32, 1198.65) um, just below accumulator bank 3

The drop was computed at the power below, on the bench's workload run in the functional mode at the typical corner
(1.20 V, 25 C). Activity came from a run without cell delays, so glitch power is not included.

.. list-table:: Power at the workload, signoff-11
   :header-rows: 1

   * - Figure
     - Value
   * - total
     - 105.6 mW (about 88.0 mA at 1.20 V)
   * - internal, switching, leakage
     - 80.3, 25.2, 0.027 mW
   * - clock network, sequential, combinational, SRAM macros
     - 52.56, 42.89, 9.15, 0.97 mW
   * - workload length and energy
     - 6.116 ms, 645.6 uJ

Clocks
------

The three functional clocks are asynchronous to each other and must not be related by the chip. In scan shift all
three run at 25 MHz.

.. list-table:: Clock pins, signoff-11
   :header-rows: 1

   * - Clock
     - Period (function)
     - Setup uncertainty in the block's SDC
     - Load at the pin, slow / fast
     - Pin drives
   * - core_clk
     - 8.680 ns (115.2 MHz)
     - 0.26 ns
     - 78.2 / 84.9 fF
     - four sg13g2_buf_16: the register tree's input buffer and the tap buffers of the three SRAM clock branches
   * - fe_clk
     - 32.552 ns (30.72 MHz)
     - 0.977 ns
     - 18.1 / 20.1 fF
     - one sg13g2_buf_16
   * - hclk
     - 20.000 ns (50 MHz)
     - 0.6 ns
     - 19.8 / 21.4 fF
     - one sg13g2_buf_16

Hold uncertainty is 0.05 ns on every clock, and the shift mode uses 40 ns and 1.2 ns on all three.

Port budgets count from the mean clock arrival over all registers of the clock. That mean is the insertion delay
that the chip's balancing must match, and the check holds every port register near it. Arrivals include the SDC's
sg13g2_buf_2 model that drives each clock pin. The figures below are rec-11's, from the project's clock report on
sign-off's parasitics (own-13); the shift mode has the same tree.

.. list-table:: Insertion delay and skew, rec-11 (own-13), function
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Arrival min / mean / max (ns)
     - Skew, all registers (ns)
     - Port registers
     - Skew at the port registers (ns)
     - Farthest port register from the mean (ns)
   * - core_clk
     - slow
     - 11,415
     - 2.303 / 2.553 / 2.739
     - 0.436
     - 221
     - 0.315
     - 0.214
   * - core_clk
     - fast
     - 11,415
     - 1.021 / 1.125 / 1.236
     - 0.215
     - 221
     - 0.135
     - 0.089
   * - fe_clk
     - slow
     - 603
     - 1.204 / 1.256 / 1.580
     - 0.376
     - 586
     - 0.376
     - 0.324
   * - fe_clk
     - fast
     - 603
     - 0.549 / 0.570 / 0.723
     - 0.174
     - 586
     - 0.174
     - 0.153
   * - hclk
     - slow
     - 132
     - 0.786 / 0.799 / 0.817
     - 0.030
     - 132
     - 0.030
     - 0.017
   * - hclk
     - fast
     - 132
     - 0.350 / 0.356 / 0.362
     - 0.012
     - 132
     - 0.012
     - 0.006

Sign-off bounds the port registers' distance from the mean by 3% of the period or 0.5 ns, whichever is larger, since
the block holds macros: 0.5 ns on core_clk, 0.977 ns on fe_clk and 0.6 ns on hclk. Its clocks group passes on
rec-11 (signoff-13).

Resets
------

Each reset is active low and may be asserted at any time. The minimum lengths cover eight cycles of the slowest clock
that each reset reaches (specification, Resets).

.. list-table:: Resets, rec-11 (ports-1, slow corner)
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
     - Timed in the block
     - Pin to flop, slow
   * - core_rst_n
     - 260.4 ns
     - any time, through reset_sync
     - bounded by 8.68 ns, no removal or hold check
     - 0.18 ns to the synchroniser in function; up to 7.31 ns over 12,384 flop and gate pins in shift (+1.08 ns)
   * - fe_rst_n
     - 260.4 ns
     - any time, through reset_sync
     - bounded by 8.68 ns, no removal or hold check
     - 0.19 ns to the synchroniser in function; up to 2.82 ns over 656 flop and gate pins in shift (+5.44 ns)
   * - hresetn
     - 160 ns
     - synchronous to hclk, by the AHB system
     - as an AHB input on hclk: 10 ns at most and 0 ns at least outside, recovery and removal at every corner
     - recovery slack +7.985 ns (slow), +8.816 ns (fast); removal slack +0.239 ns (slow), +0.062 ns (fast), at its
       132 bus-facing flops

core_rst_n and fe_rst_n assert at any time and release through their synchronisers, so the block bounds the paths
from their pins by 8.68 ns with clock latency ignored and checks no removal or hold on them; the slack in brackets is
against that bound. hresetn reaches its 132 bus-facing flops directly, and the slave takes an access in the first hclk
cycle after the release, so it is timed as the AHB inputs are, from the mean hclk arrival at the registers, with
recovery and removal checked in the functional mode at both corners. The hand-off timing models carry both of its
arcs to hclk, as setup and hold against the hclk pin: 0.504 and 0.399 ns at the slow corner, 0.179 and 0.195 ns at
the fast corner (rec-11's views). The chip's timing then checks hresetn's release against hclk with its own delay to
the pin, within the AHB budget.

With test_mode = 1 the synchronisers pass the raw resets, so every reset reaches its flops directly. The resets must
stay high through scan shift, as the scan bench holds them.

Port budgets
------------

Each budget is the delay outside the block, from the mean clock arrival, for inputs (set_input_delay) and outputs
(set_output_delay). The minimum outside delay is 0 ns everywhere, so the block meets hold at its ports even when the
chip's path adds no delay after the mean clock arrival. Inputs are driven by sg13g2_buf_2 in the SDC. The slack columns
are the worst paths that start or end at the interface's ports in signoff-11's functional mode.

.. list-table:: Port budgets and margins, signoff-11
   :header-rows: 1

   * - Interface
     - Clock
     - Outside delay, max
     - Output load
     - Setup slack, slow, in / out (ns)
     - Hold slack, fast, in / out (ns)
   * - pilot stream
     - fe_clk
     - 14.6 ns of 32.552
     - 10 fF
     - 9.812 / 14.250
     - 0.058 / 0.541
   * - AHB-Lite and irq
     - hclk
     - 10.0 ns of 20.0
     - 20 fF
     - 3.522 / 8.056
     - 0.217 / 0.186
   * - memory test (bist_*)
     - core_clk
     - 4.3 ns of 8.68
     - 10 fF
     - 2.008 / 2.084
     - 0.108 / 0.191
   * - scan chains 0 to 5
     - core_clk
     - 4.3 ns
     - 10 fF
     - see Scan
     - see Scan
   * - scan chain 6
     - fe_clk
     - 14.6 ns
     - 10 fF
     - see Scan
     - see Scan
   * - scan chain 7
     - hclk
     - 10.0 ns
     - 10 fF
     - see Scan
     - see Scan

The AHB inputs reach registers that act on an access in its own cycle, since the slave answers with no wait state
(worst ahb_haddr[3] to read_gray[4], the report FIFO's read pointer). hresetn has the AHB inputs' budget (Resets), and
core_rst_n and fe_rst_n have none.

In function test_mode and scan_en are held at 0. In shift only test_mode is held, at 1, and scan_en has 4.3 ns at
most and 0 ns at least outside the block on each of the three clocks: one tester pin switches every chain, so it takes
the tightest scan port budget, the core domain's. Both of its edges are thus timed into every scan enable and clock
gate test pin at both corners, and its paths into another clock's domain take the crossings' 8.68 ns bound. On rec-11
its worst setup slack in shift is +0.065 ns at the slow corner (+2.454 ns fast) and its worst hold slack +0.190 ns at
the fast corner (+0.616 ns slow), over 13,319 endpoints (ports-1). The hand-off timing models carry its setup and hold
arcs to all three clocks. With scan_en free, the shift mode also times the capture cycles' functional paths, at its
40 ns period; there is no at-speed capture mode.

Memory test
-----------

The memory test controller reaches all ten macros through the bist_* port, one macro at a time (interface
specification, Memory test). bist_sel 0 to 3 are the accumulator banks, 4 to 7 the residual banks and 8 and 9 the
pilot banks. A 32-bit macro uses bits [31:0] of bist_din and bist_bm and returns [63:32] as zero. All bist_* inputs
are registered at the port, and bist_dout comes from registers. The port is timed on core_clk with the 4.3 ns budget
above.

.. list-table:: Memory test sequence
   :header-rows: 1

   * - Step
     - Rule
   * - entry
     - an access (bist_men = 1) sampled 3 or more core cycles after the edge that first samples bist_en = 1 is
       performed. Earlier ones are dropped
   * - access
     - drive bist_sel, bist_addr, bist_men with bist_wen or bist_ren, bist_din and bist_bm, sampled on core_clk
   * - read data
     - on bist_dout 4 core cycles after the cycle in which bist_men and bist_ren were sampled, held until the next read
   * - exit
     - end the last access at least 1 cycle before dropping bist_en
   * - after exit
     - the functional enables stay low for 2 more cycles, then the block discards pilots until the next tag word and
       opens a fresh integration

Entering the test abandons the integration in progress and leaves the profiles and residuals unused.

Scan
----

The netlist carries eight chains, each inside one clock domain. We traced them from scan_in to scan_out through
buffers and delay cells in the rec-6 netlist of signoff-11. Every one of the 11,800 scan flops lies on exactly one
chain, each chain's flops all take its planned clock, and the lengths agree with the stitch plan. A full load takes
1,845 shift cycles, 73.8 us at 25 MHz. test_mode = 1 makes the reset synchronisers pass the raw resets and holds the
clock gates open under scan_en, and scan_en = 1 selects shift.

.. list-table:: Scan chains in the rec-6 netlist, with slack from signoff-11's shift mode
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Setup slack, slow, in / out (ns)
     - Hold slack, fast, in / out (ns)
   * - 0 to 5
     - core_clk
     - 1,844 each, 1,845 on chain 5
     - 33.047 / 32.748
     - 0.092 / 0.299
   * - 6
     - fe_clk
     - 603
     - 22.935 / 23.480
     - 0.297 / 0.191
   * - 7
     - hclk
     - 132
     - 27.926 / 27.360
     - 0.143 / 0.431

Chain k runs from scan_in[k] to scan_out[k]. Each scan_out pin is driven by an sg13g2_buf_2. scan_in[0] and
scan_in[6] drive a hold delay cell (sg13g2_dlygate4sd3_1) that the repair inserted, and the other six scan_in pins
drive an sg13g2_buf_2. No chain ends on a synchroniser stage. The gate-level shift simulation of rec-6's netlist, run
by the own checks of its ``make signoff`` (own-11), passed all eight chains with 0 mismatches (SCAN PASS 8 chains,
3,754 shift cycles of 40 ns).

Timing exceptions
-----------------

The block's constraints hold 15 exceptions, and signoff-13 finds a written reason for each and a path for each in
some mode (exceptions and constrained groups pass). Twelve are bounds, the same in both modes: the four crossing
bounds with their hold false paths (8), scan_en's bound between fe_clk and hclk with its hold false path (2, written
once for both directions), and the reset bound with its hold false path (2). The other three are the case analyses
that set the mode: test_mode and scan_en at 0 in function, test_mode at 1 in shift.

Each crossing between clocks is bounded by one core period with clock latency ignored, and its hold check is removed.
The clocks are asynchronous, so hold has no meaning across them, while the bound keeps the skew between bits of a Gray
pointer, or between held data and the toggle that qualifies it, below one core period. Every crossing goes into a
two-stage flag synchroniser or a four-stage toggle or pointer synchroniser, or is data held stable while its qualifier
crosses (crossings-1, sign-off's crossings group on rec-11 with the configuration of 4557d53, 12 of 12). In shift the
raw resets and the domains' reset flags are listed as held by the tester, which sign-off takes on that reason without
checking it. scan_en is timed on each clock, so its paths into another clock's domain fall under the crossing bounds,
and its paths between fe_clk and hclk, which share no other crossing, under a bound of their own. The reset bound
covers the asynchronous assertion of core_rst_n and fe_rst_n and keeps their release inside one period; they have no
hold relation to any clock. hresetn is under no exception.

.. list-table:: Exceptions and the endpoints they cover, signoff-13 (slow corner; each bound and its hold false path
   cover the same endpoints)
   :header-rows: 1

   * - Exception
     - From, to
     - Function
     - Shift
   * - set_max_delay 8.68 ns, and set_false_path -hold
     - fe_clk to core_clk
     - 39 + 39
     - 12,571 + 12,571
   * - the same
     - core_clk to fe_clk
     - 6 + 6
     - 661 + 661
   * - the same
     - hclk to core_clk
     - 1,482 + 1,482
     - 14,014 + 14,014
   * - the same
     - core_clk to hclk
     - 41 + 41
     - 173 + 173
   * - the same, through scan_en
     - fe_clk to hclk, hclk to fe_clk
     - 0 + 0, 0 + 0
     - 132 + 132, 655 + 655
   * - the same
     - core_rst_n, fe_rst_n
     - 6 + 6
     - 13,040 + 13,040
   * - set_case_analysis
     - test_mode, scan_en
     - 2 commands
     - 1 command
   * - total
     -
     - 3,148
     - 82,492

In function the crossing bounds cover the same endpoints as in release 1.0 but for hclk to core_clk, and the reset
bound covers the two stages of each reset's synchroniser and the input of its test bypass multiplexer (3 + 3). In
shift scan_en's paths from each clock into the other domains' flops and gate test pins fall under the crossing bounds,
and the reset bound covers every flop and gate that the bypassed resets reach. The counts are sign-off's own, read
from its audit of each mode at the slow corner.

The 85,640 excepted endpoints that signoff-13 reports are 3,148 + 82,492, which counts each endpoint once for each
exception that covers it and once in each mode. The 91,602 timed endpoints are likewise a sum over the modes. The
ratio of the two figures is therefore not a share of endpoints. The endpoints under an exception were not counted
once each for rec-11.

Hand-off views
--------------

``make handoff`` writes the LEF abstract, the Liberty timing model, the SPEF and the input slews for the slow and
fast corners, the netlist, the SDC of each mode, a copy of the routed database and the GDS, each timing model in a
session with its corner alone loaded. The abstract and the two timing models in views/ are rec-14's, written by its
``make handoff-views``; release 1.0.1's are at d3fd5ed. Release 1.0's views were read back into a small top in OpenROAD
and OpenSTA, where the model's port arcs and clock latencies agreed with the block's own timing to 3 ps at both
corners (readback-3); rec-14's have not been read back. The models carry none of the block's 5% derates, and in
release 1.0's views pilot_ready's early clock to output read later in the model than in the block, so a chip hold
check on that output was optimistic by up to 0.684 ns at the slow corner; that figure was not measured on rec-14.
