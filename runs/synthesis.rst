First synthesis at full size
============================

synth-1 was the first synthesis of the complete RTL with SITES = 16 (make synth, ORFS with ABC_AREA = 1 and
SYNTH_ARGS = -noabc, mapped at the slow corner, 96 s on 6 threads). The report gives::

    154112 3.12E+06 cells
         6 4.78E+05   RM_IHPSG13_1P_512x32_c2_bm_bist
         4    6E+05   RM_IHPSG13_1P_512x64_c2_bm_bist
     11800 5.78E+05   sg13g2_dfrbpq_1
       106 3.27E+03   sg13g2_slgcp_1

The floorplan removes 81,229 ABC buffers, which leaves 72,873 standard cells of 1,182,577 um2. That is 2.3 times
the plan's estimate of 31,000 cells and within the 62,000 planned by the sign-off limits at 1.5 times. The function
sets the count, so we corrected the estimate and cut nothing. The largest contributors, from unit syntheses:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - correlator
     - 35,900
     - 4,596
   * - profile_accumulator
     - 12,500
     - 1,990
   * - echo_extractor and site_tracker
     - 11,800
     - 1,685
   * - register_bank, report_fifo, ahb_slave
     - 6,100
     - 2,240
   * - pilot path and BIST port
     - 4,700
     - 1,250

The correlator's 64 site accumulators of 25 bits with their hold registers (3,200 flops) and its four Booth
multipliers are fixed by the architecture. Flops take half the cell area, at 49 um2 each before scan.

Script comparison on the same RTL, judged at placement:

.. list-table::
   :header-rows: 1

   * - ABC script
     - Cell area (um2)
     - core_clk WNS (ns)
     - TNS (ns)
     - Synthesis (s)
   * - area (ABC_AREA = 1)
     - 1,183,000
     - -0.343
     - -1.3
     - 87
   * - speed
     - 1,242,000
     - -0.384
     - -13.8
     - 167

We kept the area script. The outline follows from these counts at 52% starting utilization:
(1,182,577 + 1,078,729) / 0.52 gives a core of 2467.68 x 1765.26 um (1.40:1), larger than the plan's first cut of
2,230 x 1,590 um.

adder-1: the prefix adder synthesized alone
-------------------------------------------

rec-11's write_data misses are bits 52 to 63, bits 20 to 31 of the q sum, and their paths ripple through about 25
AOI and OAI gates, although ``prefix_adder`` writes a five-level Kogge-Stone tree. adder-1 synthesized the adder
alone (32 bits) with Yosys and ABC on the slow Liberty, with these commands rather than the flow's synthesis script,
and read its longest path in cells with ``ltp -noff``::

    read_liberty -lib sg13g2_stdcell_slow_1p08V_125C.lib
    read_slang rtl/prefix_adder.sv --top prefix_adder
    synth -flatten -top prefix_adder -noabc
    abc -liberty sg13g2_stdcell_slow_1p08V_125C.lib -D 8680 [-script SCRIPT]

.. list-table:: adder-1
   :header-rows: 1

   * - ABC script
     - Longest path (cells)
     - Cells
   * - Yosys's default
     - 20
     - 208
   * - abc_area.script, which the flow picks with ABC_AREA = 1
     - 13
     - 458
   * - abc_speed.script
     - 12
     - 269

With the flow's ABC script the adder alone keeps a shallow tree, so the chain on the routed path most likely forms in
the flat synthesis of the adder with its surroundings; the flow's own synthesis of the adder alone was not run. In the design the addend is the derotator's 26-bit result, extended
by sign to 32 bits; whether that extension lets the synthesis fold the upper tree into a chain was not tested.

adder-2: the prefix adders mapped as modules of their own
----------------------------------------------------------

adder-2 ran the flow's synthesis (``make synth``) on rec-11's RTL four ways and read each netlist's timing with ideal
wires at the slow corner (scripts/ideal_timing.tcl, OpenSTA, core_clk at 8.68 ns, no clock tree). On rec-11's own
netlist the accumulator's write_data path runs from add_select through the bank mux and then 28 AOI, OAI and NAND
gates in a row, each followed by an ABC buffer: the adder's carries ripple, although ``prefix_adder`` writes a
five-level Kogge-Stone tree ("FPGA Fault Tolerant Arithmetic Logic: A Case Study Using Parallel-Prefix Adders",
section 2). ABC_CLOCK_PERIOD_IN_PS = 6000 gave the same netlist cell for cell, since the flow's area script takes no
delay target, and the speed script (ABC_AREA = 0) rippled as well. With the four adders named in SYNTH_KEEP_MODULES,
ABC maps each adder alone and keeps a tree of 11 gates on the write_data path; flow/flatten.tcl then makes the netlist
one level again.

.. list-table:: adder-2, worst setup slack with ideal wires (ns)
   :header-rows: 1

   * - Synthesis
     - write_data
     - derotator quadrature result
     - derotator in-phase result
     - extractor squares
     - Cell area (um2, with SRAMs)
   * - rec-11 (abc_area.script, flat)
     - +0.518 (arrival 7.961)
     - +1.732
     - +1.212
     - +1.314
     - 3,068,938
   * - abc_area.script, ABC_CLOCK_PERIOD_IN_PS = 6000
     - +0.518
     - +1.732
     - +1.212
     - +1.314
     - 3,068,938
   * - abc_speed.script (ABC_AREA = 0)
     - -0.647 (arrival 9.126)
     - +0.176
     - +0.128
     - +1.132
     - 2,997,091
   * - abc_area.script, the four adders kept, then flattened (the flow from 767c345)
     - +6.079 (arrival 2.397)
     - +5.666
     - +5.666
     - +1.485
     - 3,065,941

The flow takes the last row. rec-11's routed misses were all on the write_data and derotator result paths
(signoff-13), so this is the change that its layout needed before any repair on the routed wires.
