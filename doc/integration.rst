Integration notes
=================

sfn_echo is one flat hard block with ten SRAM macros inside. The chip places it once, feeds it three asynchronous
clocks and three resets, and connects it to the FFT on the west edge and to the fabric, the memory test controller
and the scan controller on the south edge. The figures below are from the full sign-off run signoff-5 on the routed
layout eco-4, or were measured on that run's copy of the eco-4 database, netlist and timing reports, as each table
says. signoff-5 ends SIGNOFF OPEN, so the block is not signed off. Inside the block setup misses by 0.262 ns at the
slow corner, while every port path meets its budget at every corner and hold is met everywhere.

Outline and pins
----------------

The die is 2477.76 x 1772.82 um and the core 2468.16 x 1765.26 um (signoff-5). Signal pins sit on the south and west
edges only. South pins are Metal2 rectangles 0.20 um wide and 0.72 um deep, west pins are Metal3 rectangles 0.72 um
deep and 0.20 um wide. South pins stand at least 1.92 um apart and west pins 1.68 um (DEF of eco-4, 318 south and 55
west signal pins, and two supply pins).

.. list-table:: Pin placement, eco-4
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
     - y 537.60 to 624.96
   * - fe_clk, fe_rst_n
     - 2
     - west
     - Metal3
     - y 626.64 and 535.92
   * - ahb_*, irq
     - 87
     - south
     - Metal2
     - x 981.12 to 1495.68, except ahb_haddr[1:0] and ahb_htrans[0] (unread) at x 15.36 to 19.20
   * - hclk, hresetn
     - 2
     - south
     - Metal2
     - x 994.56 and 990.72
   * - bist_*
     - 209
     - south
     - Metal2
     - x 303.36 to 1499.52, most of them above x 1029
   * - core_clk
     - 1
     - south
     - Metal2
     - x 1219.20, 19.7 um from the core's middle
   * - core_rst_n, test_mode, scan_en
     - 3
     - south
     - Metal2
     - x 203.52, 222.72 and 161.28
   * - scan_in[7:0], scan_out[7:0]
     - 16
     - south
     - Metal2
     - x 21.12 to 34.56 and 88.32 to 101.76

Keep-out
--------

The 250 um square at the north-east corner of the core (x 2222.96 to 2472.96 um, y 1519.04 to 1769.04 um) is
reserved for the chip's process monitor. It carries a hard placement blockage and routing obstructions on Metal1 to
TopMetal1, and no row enters it. The die edge lies 4.80 um further east and 3.78 um further north.

We counted what the eco-4 database holds in the square and on out to the die corner. As a control, the same count on
the 250 um square at the south-west corner of the core finds 15,821 instances, 67 rows, 1,484 supply shapes and
2,648 signal wire segments, so the query does see what is there.

.. list-table:: Keep-out contents, eco-4 database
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

The block routes signals on Metal2 to TopMetal1 and has nothing on TopMetal2 (signoff-5 routing check, 0 um of
TopMetal2). Its supply pins are its vertical TopMetal1 straps, 2.2 um wide at a 75.6 um pitch per net, with VDD and VSS
alternating 37.8 um apart. VDD has 32 straps and VSS 33, each over the full height of the die except the three of
each net that stop short of the keep-out. TopMetal2 is left to the chip, whose grid connects to the straps from above.
An east-west TopMetal2 grid crosses every strap.

IR drops of the chip and of the block add, so the block is held to a share of 3% of the supply, the specification's
limit. At 1.20 V that share is 36 mV. The chip's grid must bring the supply to the TopMetal1 straps within the chip's
own budget less that share. We recommend budgeting against the 3% share rather than the measured drop, which belongs
to this layout.

.. list-table:: Static IR drop at the workload power, signoff-5 (typical corner, ideal supplies at the TopMetal1 pins)
   :header-rows: 1

   * - Net
     - Pin shapes fed
     - Worst drop
     - Share used
     - Worst place
   * - VDD
     - 93
     - 2.19 mV (0.183%)
     - 6% of 36 mV
     - clkbuf_6_28_0_core_clk_regs at (706.80, 1179.87) um, just below accumulator bank 2
   * - VSS
     - 96
     - 1.67 mV (0.139%)
     - 5% of 36 mV
     - clkbuf_8_115__f_core_clk_regs at (734.64, 1182.75) um

The drop was computed at the power below, on the bench's workload run in the functional mode at the typical corner
(1.20 V, 25 C). Activity came from a run without cell delays, so glitch power is not included.

.. list-table:: Power at the workload, signoff-5
   :header-rows: 1

   * - Figure
     - Value
   * - total
     - 104.7 mW (about 87.3 mA at 1.20 V)
   * - internal, switching, leakage
     - 79.9, 24.8, 0.026 mW
   * - clock network, sequential, combinational, SRAM macros
     - 52.6, 42.9, 8.3, 0.97 mW
   * - workload length and energy
     - 6.116 ms, 640.6 uJ

Clocks
------

The three functional clocks are asynchronous to each other and must not be related by the chip. In scan shift all
three run at 25 MHz.

.. list-table:: Clock pins, signoff-5
   :header-rows: 1

   * - Clock
     - Period (function)
     - Setup uncertainty in the block's SDC
     - Load at the pin, slow / fast
     - Pin drives
   * - core_clk
     - 8.680 ns (115.2 MHz)
     - 0.26 ns
     - 72.2 / 80.3 fF
     - four sg13g2_buf_16: the register tree's input buffer and the tap buffers of the three SRAM clock branches
   * - fe_clk
     - 32.552 ns (30.72 MHz)
     - 0.977 ns
     - 19.3 / 21.0 fF
     - one sg13g2_buf_16
   * - hclk
     - 20.000 ns (50 MHz)
     - 0.6 ns
     - 18.6 / 20.5 fF
     - one sg13g2_buf_16

Hold uncertainty is 0.05 ns on every clock, and the shift mode uses 40 ns and 1.2 ns on all three.

Port budgets count from the mean clock arrival over all registers of the clock. That mean is the insertion delay
that the chip's balancing must match, and the check holds every port register near it. Arrivals include the SDC's
sg13g2_buf_2 model that drives each clock pin (about 0.17 ns at the slow corner on core_clk). The port-register
range was read from signoff-5's arrival list for the port registers that its clock check names.

.. list-table:: Insertion delay and skew at the port registers, signoff-5, function (the shift mode has the same tree)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival, all registers (ns)
     - Port registers
     - Port registers min / max (ns)
     - Farthest from the mean (ns)
     - Sign-off bound (ns)
   * - core_clk
     - slow
     - 2.189
     - 218
     - 2.096 / 2.436
     - 0.247
     - 0.5
   * - core_clk
     - fast
     - 0.962
     - 218
     - 0.922 / 1.090
     - 0.128
     - 0.5
   * - fe_clk
     - slow
     - 1.043
     - 585
     - 0.961 / 1.185
     - 0.142
     - 0.977
   * - fe_clk
     - fast
     - 0.450
     - 585
     - 0.399 / 0.541
     - 0.091
     - 0.977
   * - hclk
     - slow
     - 0.685
     - 96
     - 0.679 / 0.710
     - 0.025
     - 0.6
   * - hclk
     - fast
     - 0.303
     - 96
     - 0.296 / 0.323
     - 0.020
     - 0.6

Over all its 11,065 registers core_clk spans 1.985 to 2.576 ns at the slow corner (0.590 ns skew) and 0.871 to
1.147 ns at the fast corner.

Resets
------

Each reset is active low and may be asserted at any time. The minimum lengths cover eight cycles of the slowest clock
that each reset reaches (specification, Resets).

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Release
     - Pin drives
     - Pin to flop with recovery, slow (signoff-5)
   * - core_rst_n
     - 260.4 ns
     - any time, through reset_sync
     - one sg13g2_buf_8
     - 0.36 ns to the synchroniser, and 3.37 ns to the 10,889 core flops in test mode
   * - fe_rst_n
     - 260.4 ns
     - any time, through reset_sync
     - one sg13g2_buf_8
     - 0.65 ns to the synchroniser, and 3.03 ns to the 603 fe_clk flops in test mode
   * - hresetn
     - 160 ns
     - synchronous to hclk, by the AHB system
     - three sg13g2_buf_8
     - 1.29 ns to the 132 hclk flops

The block bounds the path from each reset pin by 8.68 ns and checks no removal or hold on it, so the pin-to-flop figures
above are 8.68 ns less the reported slack. hresetn reaches its bus-facing flops directly, and the slave takes an
access in the first hclk cycle after the release. The chip must therefore time the release of hresetn against hclk at
its own level, recovery and removal both, knowing that those flops see hclk 0.66 to 0.71 ns after the pin at the slow
corner and 0.28 to 0.32 ns at the fast corner.

With test_mode = 1 the synchronisers pass the raw resets, so every reset reaches its flops directly. The resets must
stay high through scan shift, as the scan bench holds them.

Port budgets
------------

Each budget is the delay outside the block, from the mean clock arrival, for inputs (set_input_delay) and outputs
(set_output_delay). The minimum outside delay is 0 ns everywhere, so the block meets hold at its ports even when the
chip's path adds no delay after the mean clock arrival. Inputs are driven by sg13g2_buf_2 in the SDC. The slack columns
are the worst paths that start or end at the interface's ports in signoff-5's functional mode.

.. list-table:: Port budgets and margins, signoff-5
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
     - 10.203 / 14.161
     - 0.054 / 0.601
   * - AHB-Lite and irq
     - hclk
     - 10.0 ns of 20.0
     - 20 fF
     - 2.693 / 7.619
     - 0.176 / 0.159
   * - memory test (bist_*)
     - core_clk
     - 4.3 ns of 8.68
     - 10 fF
     - 1.070 / 2.649
     - 0.071 / 0.124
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

The AHB inputs reach the fabric-side read data register in the cycle of the access, since those registers answer
with no wait state (worst ahb_haddr[7] to ahb_hrdata[19]). test_mode and scan_en are fixed by case analysis in
each mode, so the switch between capture and shift is not timed by the block. The resets have no budget and are
covered above.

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
     - raise bist_en at least 4 core cycles before the first access (bist_men = 1). Earlier accesses are dropped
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
buffers and delay cells in the eco-4 netlist of signoff-5. Every one of the 11,800 scan flops lies on exactly one
chain, each chain's flops all take its planned clock, and the lengths agree with the stitch plan. A full load takes
1,845 shift cycles, 73.8 us at 25 MHz. test_mode = 1 makes the reset synchronisers pass the raw resets and holds the
clock gates open under scan_en, and scan_en = 1 selects shift.

.. list-table:: Scan chains in the eco-4 netlist, with slack from signoff-5's shift mode
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Setup slack, slow, in / out (ns)
     - Hold slack, fast, in / out (ns)
   * - 0 to 4
     - core_clk
     - 1,844 each
     - 32.664 / 32.153
     - 0.102 / 0.273
   * - 5
     - core_clk
     - 1,845
     - (with 0 to 4)
     - (with 0 to 4)
   * - 6
     - fe_clk
     - 603
     - 23.515 / 22.869
     - 0.087 / 0.346
   * - 7
     - hclk
     - 132
     - 27.884 / 26.987
     - 0.151 / 0.476

Chain k runs from scan_in[k] to scan_out[k]. Each scan_in pin drives an sg13g2_buf_2, and each scan_out pin is driven
by one. No chain ends on a synchroniser stage. The gate-level shift simulation of eco-4 passed all eight chains in
own-4.

Timing exceptions
-----------------

The block's constraints hold 14 exceptions, and signoff-5 finds a written reason for each and a path for each in
some mode. Ten are the bounds below, which are the same in both modes. The other four are the case analyses that set
the mode (test_mode and scan_en at 0 in function, at 1 in shift).

Each crossing between clocks is bounded by one core period with clock latency ignored, and its hold check is removed.
The clocks are asynchronous, so hold has no meaning across them, while the bound keeps the skew between bits of a Gray
pointer, or between held data and the toggle that qualifies it, below one core period. Every crossing goes into a
two-stage flag synchroniser or a four-stage toggle or pointer synchroniser, or is data held stable while its qualifier
crosses (signoff-5 crossings check, 4,066 crossings of listed schemes, checked for structure). The reset bound covers
the asynchronous assertion and keeps the release inside one period, and the resets have no hold relation to any clock.

.. list-table:: Exceptions and the endpoints they cover, signoff-5 (slow corner)
   :header-rows: 1

   * - Exception
     - From, to
     - Endpoints
     - Function
     - Shift
   * - set_max_delay 8.68 ns, and set_false_path -hold
     - fe_clk to core_clk
     - pilot FIFO write pointer and write flag synchronisers (6), FIFO words and tag into ingest_back (33)
     - 39 + 39
     - 39 + 39
   * - the same
     - core_clk to fe_clk
     - pilot FIFO read pointer and core reset flag synchronisers
     - 6 + 6
     - 6 + 6
   * - the same
     - hclk to core_clk
     - configuration, PSF and seed register words (953), tracker estimates and state (276), clock-gate enables of those
       registers and of the tracker (74), response data (32), request toggle, fabric reset flag and report FIFO read
       pointer synchronisers (8), control and status bits (7)
     - 1,350 + 1,350
     - 1,350 + 1,350
   * - the same
     - core_clk to hclk
     - ahb_hrdata from the report FIFO words and the response data (32), acknowledge, record count, overflow and core
       reset synchronisers (9)
     - 41 + 41
     - 41 + 41
   * - the same
     - core_rst_n, fe_rst_n, hresetn
     - see below
     - 138 + 138
     - 11,667 + 11,667
   * - set_case_analysis
     - test_mode, scan_en
     - none counted
     - 2 commands
     - 2 commands
   * - total
     -
     -
     - 3,148
     - 26,206

In function the reset bound covers 138 endpoints. core_rst_n and fe_rst_n each reach the two stages of their
synchroniser and the input of its test bypass multiplexer, which case analysis blocks (3 + 3), and hresetn reaches
its 132 bus-facing flops. In shift the synchronisers are bypassed, so the bound covers 11,667 endpoints, namely
10,932 for core_rst_n (10,889 flops, 42 clock-gate enables of the register bank and one antenna diode input), 603
for fe_rst_n and 132 for hresetn. We counted these per pin with OpenSTA on the eco-4 database with each mode's SDC.
The totals agree with signoff-5's own per-exception counts.

The 29,354 excepted endpoints that signoff-5 reports are 3,148 + 26,206, which counts each endpoint once for each
exception that covers it and once in each mode. Every bound is a pair of commands over the same endpoints, so each
endpoint is counted twice per mode. The 74,037 timed endpoints are likewise a sum over the modes (37,019 in
function, 37,018 in shift). The ratio of the two figures (40%) is therefore not a share of endpoints.

.. list-table:: Distinct endpoints under an exception, signoff-5
   :header-rows: 1

   * - Mode
     - Excepted
     - Timed
     - Share
   * - function
     - 1,574
     - 37,019
     - 4.3%
   * - shift
     - 13,061
     - 37,018
     - 35.3%
   * - both
     - 14,635
     - 74,037
     - 19.8%

In shift the 42 clock-gate enables of the register bank fall under both the hclk-to-core_clk bound and the reset
bound, and they are counted once here. In function only the crossings and the reset synchronisers' first stages are
excepted, which is what the design intends. The shift figure is dominated by the test-mode reset paths, which are
static while the chains shift. Three counted endpoints are not register pins: the two bypass multiplexer inputs in
function and the antenna diode input in shift. They explain why the two modes differ by one timed endpoint, and they
do not change the reasoning.

Hand-off views
--------------

``make handoff`` writes the LEF abstract, the Liberty timing model and the SPEF for the slow and fast corners, the
netlist, the SDC and the GDS from the routed database. They have been written for eco-4 but not yet read back by a
chip-level run.
