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
