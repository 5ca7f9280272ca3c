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
