Clock trees and the macro clock lead
====================================

All figures here are at the slow corner (1.08 V, 125 C) with placement parasitics, unless a line says otherwise.

cts-1
-----

The first tree used the tree builder as it comes, with the SRAM clock pins left out and a repeater every 100 um.
The clock paths had 24 buffers from the pin to a register::

    core_clk (in)                              0.047
    clock_input ... wire36016/X (sg13g2_buf_16) 0.691
    clkbuf_regs_0_core_clk/X (sg13g2_buf_16)    1.183
    clkbuf_8_5_0_core_clk_regs/X                3.141
    clkbuf_leaf_1145_core_clk_regs/X            3.506

The root buffer stood at the centre of the registers and its wire from the south-edge pin was driven by the port
alone, so the tree started at 1.27 ns. Register arrivals spread from 3.09 to 3.37 ns around a mean of 3.24 ns.
Hanging each SRAM on the nearest early tree net did not work either: the nets within 150 um of the SRAM clock pins
were all leaves, and the lead came out at -0.08 to 0.67 ns.

cts-2
-----

Fixes: an input buffer beside each clock pin, a repeater every 250 um instead of 100, core_clk moved to the middle of
the south edge under its root, and the SRAMs on a branch of their own for each role (tap, repeaters, driver, a buffer
per pin and a delay chain set from the register mean).

.. list-table::
   :header-rows: 1

   * - Run
     - Register mean (ns)
     - Lead, slow (ns)
     - Lead, fast (ns)
   * - cts-1
     - 3.24
     - -0.08 to 0.67
     - -0.06 to 0.30
   * - cts-2, tap on the root net at each group
     - 2.25
     - 0.44 to 0.94
     - 0.25 to 0.52
   * - cts-2, tap beside the input buffer
     - 2.12
     - 0.57 to 0.83
     - 0.29 to 0.45

With the tap at the group, the long wire to it loaded the register tree's root and moved every register 0.15 ns
later. With the taps beside the input buffer, the residual and pilot branches meet the target with delay chains of
three and one stage. The accumulator branch reaches its banks on the north edge at 1.50 ns with no chain, 0.2 ns
after the target, because it crosses 1.6 mm from the pin. Repeaters of sg13g2_buf_16 every 400 um in place of the
repair's own made it slower (1.77 ns), so the repair's repeaters stay. The accumulator lead of about 0.6 ns is short
of the planned 0.7 to 0.9 ns, and hold repair covers the difference at those banks.
