Integration notes
=================

sfn_echo is one hard block with ten SRAM macros inside. The chip places it once, feeds it three asynchronous
clocks and three resets, and connects it to the FFT on the west side and to the fabric, the memory test controller
and the scan controller on the south side.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - State
   * - Routed database and GDS
     - ``make final``
     - built by this pass and routed with the violations that the sign-off run lists; not signed off
   * - LEF abstract, Liberty timing model and SPEF for the slow and fast corners, netlist, SDC
     - ``make handoff``
     - written from the routed database, one corner a session; not yet read back by a chip-level run

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Notes
   * - core_clk
     - 115.2 MHz
     - 7.5 cycles per sample of the 15.36 Msps front end
   * - fe_clk
     - 30.72 MHz
     - the FFT's clock; the pilot stream is timed on it
   * - hclk
     - 50 MHz
     - the fabric clock
   * - all three in scan shift
     - 25 MHz
     - test_mode = 1, scan_en = 1

The three functional clocks are asynchronous to each other and the chip must not relate them. Each reset is
asserted asynchronously and must last at least 260.4 ns (core_rst_n, fe_rst_n) or 160 ns (hresetn). hresetn must be
released synchronously to hclk, as the AHB system does, because the slave takes an access in the first cycle after
it.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay outside the block
     - Edge
   * - pilot_*
     - fe_clk
     - 14.6 ns
     - west
   * - ahb_*, irq
     - hclk
     - 10 ns
     - south
   * - bist_*
     - core_clk
     - 4.3 ns
     - south

Budgets count from the mean clock arrival at the block's port registers. The block was closed with sg13g2_buf_2
driving each input, and 10 fF (pilot, BIST) or 20 fF (AHB, irq) on each output.

Power and floorplan
-------------------

The block routes on Metal1 to TopMetal1. Its supply pins are the TopMetal1 straps of VDD and VSS, and the chip's
TopMetal2 grid connects to them; the block puts nothing on TopMetal2. The block's own static drop stays within 3%
of the supply per rail, fed from those straps, so the chip's share of the drop budget is what remains of its own.
The 250 um square at the northeast corner of the block is left empty for the process monitor, with no cell, wire or
strap of the block.

Memory test
-----------

The memory test controller reaches all ten macros through the bist_* port, one macro at a time (interface
specification, Memory test). It must raise bist_en at least 4 core cycles before its first access and end its
accesses one cycle before dropping it. Entering the test abandons the integration in progress; the block restarts
cleanly after exit.

Scan
----

Eight chains, scan_in[7:0] to scan_out[7:0]: chains 0 to 5 on core_clk, 6 on fe_clk and 7 on hclk, so no chain
crosses clocks. test_mode = 1 makes the reset synchronisers pass the raw resets and holds the clock gates under
scan_en. The chains are stitched by location after global placement, with a buffer at each scan_in and scan_out
pin; the chain lengths are 1,844 or 1,845 on core_clk, 603 on fe_clk and 132 on hclk, so a full load takes 1,845
shift cycles. No chain ends on a synchroniser stage.

Clock pins
----------

Each clock pin drives one sg13g2_buf_16 beside the pin, so the chip sees one buffer input on each clock. The SRAMs
are clocked ahead of the registers (about 0.55 to 0.8 ns at the slow corner, runs/clock_tree.rst), which the block's
own timing includes; the chip's clock only has to reach the three pins.
