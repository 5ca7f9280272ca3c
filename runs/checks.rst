Layout checks
=============

Three checks of our own hold the layout to the targets that sign-off does not measure: the clock report (insertion
delay, skew and the SRAM clock lead at each corner), the macro and utilization check on the final views, and the
floorplan check, which now traces the scan chains. Each prints one PASS or FAIL line per item and exits non-zero on
any FAIL. A missing input, an unreadable file or an unmeasured figure is a FAIL. The targets are in checks/checks.mk
and are run after flow/flow.mk::

    make -f flow/flow.mk -f checks/checks.mk clock-report targets-check floorplan-check-routed

The inputs default to the final views in the build folder (6_final.odb, .def, .v and .gds) and can be pointed
elsewhere with FINAL_ODB, FINAL_DEF, FINAL_NETLIST, FINAL_GDS, CLOCK_ODB, CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST. Every
target has a ``-bad`` partner that spoils a copy of its input and passes only when the check fails on the item that
was spoiled.

Inputs of these runs
--------------------

No routed database existed yet, so the runs below used stand-ins made in build/checks-dev from the stitched and
placed database (3_3_detail.odb):

- 4_1_tuned.odb has a clock tree built with the flow's tree settings. Its SRAM clock pins are hung on tree taps and
  moved between taps until the slow lead was near 0.8 ns.
- 5_dev.odb adds hold repair in the shift mode (3,498 buffers, 1,680 SCD pins now behind a delay cell or buffer),
  global routes, 154 antenna diodes and fill. It has no detailed routes.
- 5_dev.def, 5_dev.v and 5_dev.gds were written from 5_dev.odb. The GDS is the DEF's placement with the kit's
  standard-cell and SRAM layouts merged in.

The stand-ins show that the checks read a tree, hold buffers on the chains, diodes and fill. Their figures are not
the design's. Every target below ran in one call, with SFN_BUILD on a copy of the placed build (its memory list,
chain plan, 2_1_floorplan.odb and 3_3_detail.odb)::

    make -k -f flow/flow.mk -f checks/checks.mk clock-report clock-report-bad targets-check targets-check-bad \
      floorplan-check-routed floorplan-check-routed-bad NUM_CORES=4 CHECKS_WORK=build/checks-dev/final \
      FINAL_ODB=build/checks-dev/5_dev.odb FINAL_DEF=build/checks-dev/5_dev.def \
      FINAL_NETLIST=build/checks-dev/5_dev.v FINAL_GDS=build/checks-dev/5_dev.gds

Clock report
------------

checks/clock_report.tcl loads one corner per session, because OpenSTA reports the worst arrival over every loaded
corner. It reads the func constraints with propagated clocks, reads the SPEF of that corner if one is given and
estimates parasitics from placement otherwise, and says which it used. Each arrival is taken midway between the early
and the late arrival of the rising edge, which takes the 5% derates out. The registers at ports are the first
register behind every timed input and the last one before every output. The macro clock lead is the mean core_clk
register arrival less the arrival at each SRAM's A_CLK.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - CLOCK tree
     - every register of the clock is reached from its port through buffers, inverters and clock gates, with at least
       one buffer in the way and no inversion
   * - CLOCK arrivals
     - every register has an arrival (insertion, skew and the skew at ports are reported, not judged)
   * - macro clock pins
     - all ten A_CLK pins are on the core_clk tree and timed
   * - macro clock lead SRAM
     - 0.7 to 0.9 ns at the slow corner, 0.2 to 0.4 ns at the fast corner
   * - parasitics
     - with a SPEF, no driver of a loaded net is left unannotated

The fast band is ours. The specification asks for about 0.3 ns there, and we keep the same 0.1 ns either side as at
the slow corner, since the lead is made of buffer stages that scale with the tree between corners and the estimated
parasitics are no closer than that. On the stand-in the fast lead of each SRAM came out at 0.35 to 0.48 of its slow lead.

clock-1, on 5_dev.odb with estimated parasitics::

    PASS core_clk tree: 11065 registers, 2841 buffers, 14 to 19 buffers deep; 0 without a buffer
    PASS core_clk arrivals: insertion 3.089 / 3.276 / 3.447 ns (min / mean / max, 11065 registers), skew 0.358 ns;
      at ports skew 0.226 ns over 220 registers, 0.168 ns at most from the mean
    macro clock lead: 0.765 to 0.807 ns over 10 SRAMs, band 0.7 to 0.9 ns at the slow corner
    clock-report slow: 17 passed, 0 failed
    macro clock lead: 0.278 to 0.366 ns over 10 SRAMs, band 0.2 to 0.4 ns at the fast corner
    clock-report fast: 17 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow insertion min / mean / max (ns)
     - Slow skew, all / ports (ns)
     - Fast insertion min / mean / max (ns)
     - Fast skew, all / ports (ns)
   * - core_clk
     - 3.089 / 3.276 / 3.447
     - 0.358 / 0.226
     - 1.629 / 1.721 / 1.878
     - 0.250 / 0.192
   * - fe_clk
     - 1.017 / 1.174 / 1.257
     - 0.240 / 0.240
     - 0.486 / 0.570 / 0.653
     - 0.167 / 0.167
   * - hclk
     - 0.904 / 0.923 / 0.948
     - 0.044 / 0.044
     - 0.417 / 0.429 / 0.452
     - 0.035 / 0.035

The SPEF branch was run with a slow SPEF written by estimate_parasitics on 4_1_tuned.odb. It gave the same figures
as the estimate, with 0 unannotated drivers of loaded nets and 835 drivers that drive nothing (dummy loads, unused
outputs, unloaded inputs). A SPEF written with ideal clocks leaves the clock nets out, and failed with
``FAIL parasitics: ..., 3115 unannotated drivers of loaded nets (core_clk fe_clk hclk)``. A truncated copy failed
with ``FAIL parasitics: ... can't be read: STA-1670``.

Macros and utilization
----------------------

checks/targets.py reads the final database or DEF, the netlist and the GDS. A DEF is read with the withdrawn macro's
LEF from the kit as well, so that an instance of it is counted rather than refused by the reader. Utilization leaves
fill and decap cells out. The free core area is the core less the SRAMs and the hard placement blockages.

targets-1, on the 5_dev views::

    PASS withdrawn macro in the netlist: 0 instances and 0 mentions of RM_IHPSG13_1P_2048x64_c2_bm_bist
    PASS SRAMs in the netlist: 4 x 512x64, 6 x 512x32, planned 4 x 512x64 and 6 x 512x32
    PASS withdrawn macro in the GDS: 0 cells named RM_IHPSG13_1P_2048x64* []
    PASS SRAMs in the GDS: top cells ['sfn_echo']; 4 x 512x64, 6 x 512x32 placed in sfn_echo
    PASS withdrawn macro in the layout: 0 instances of RM_IHPSG13_1P_2048x64_c2_bm_bist, no master of it in the libraries
    PASS SRAMs in the layout: 4 x 512x64, 6 x 512x32, planned 4 x 512x64 and 6 x 512x32
    PASS floorplan utilization: 0.5191 at the floorplan, planned 0.52
    PASS placed utilization: 0.6295 of the core (2,741,989 um2 of cells), +0.1103 against the floorplan's 0.5191;
      core as in the floorplan; 144884 fill and decap cells left out
    PASS standard-cell density: 0.5174 of the free core area (1,663,260 of 3,214,868 um2)
    targets-check: 9 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Database
     - Cells over the core
     - Standard cells over the free core
   * - floorplan (2_1_floorplan.odb)
     - 0.5191
     -
   * - placed (3_3_detail.odb)
     - 0.5820
     - 0.4530
   * - clock tree stand-in (4_1_tuned.odb)
     - 0.6162
     - 0.4993
   * - routed stand-in (5_dev.odb)
     - 0.6295
     - 0.5174

The placed figure agrees with report_design_area on the same database (2,535,177 um2, 58%).

Scan chains in the floorplan check
----------------------------------

check_scan in checks/floorplan_check.py traces every chain of the plan (scan_chains.json) from scan_in[k] through
buffers and delay cells to each SCD pin and on to scan_out[k]. One item per chain holds the traced order to the plan,
the clocks of its flops to the plan's clock (each flop's clock net is followed back through buffers, inverters and
clock gates to a port), and its last flop to be no synchroniser stage. Further items require every scan flop to be in
exactly one chain and every SCE pin to be driven from scan_en through buffers.

On the snapshot of the placed design, the existing target (``make -f flow/flow.mk floorplan-check`` with its
database marked as up to date) went from ``25 passed, 1 failed`` with the placeholder scan item to::

    PASS scan chain 0: 1844 flops on core_clk as planned, last u_report_fifo.storage\[990\]$_DFFE_PN0P_
    PASS scan chain 6: 603 flops on fe_clk as planned, last u_pilot_fifo.write_gray\[3\]$_DFFE_PN0P_
    PASS scan chain 7: 132 flops on hclk as planned, last u_ahb.ahb_hrdata\[18\]$_DFFE_PN0P_
    PASS scan flops in exactly one chain: 11800 of 11800 traced, 0 in no chain, 0 twice; 8 scan_in ports for 8
      planned chains
    PASS scan enable: all 11800 SCE pins from scan_en
    floorplan-check: 35 passed, 0 failed

floorplan-check-routed gave the same 35 passes on 5_dev.odb and on 5_dev.def.

Failing runs
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Spoiled input
     - Line that failed
   * - clock-report-bad
     - the placed database, before the tree
     - ``FAIL core_clk tree: 11065 registers, 0 buffers, 0 to 0 buffers deep; 11065 without a buffer``
   * - clock-report-bad
     - accumulator bank 0's A_CLK moved to a leaf net 19 levels deep
     - ``FAIL macro clock lead u_accumulator.g_bank\[0\].u_bank.u_macro: -0.272 ns``
   * - targets-check-bad
     - one 512x64 renamed to the 2048x64 in the DEF
     - ``FAIL withdrawn macro in the layout: 1 instances of RM_IHPSG13_1P_2048x64_c2_bm_bist``
   * - targets-check-bad
     - the same in the netlist
     - ``FAIL withdrawn macro in the netlist: 1 instances and 1 mentions of RM_IHPSG13_1P_2048x64_c2_bm_bist``
   * - targets-check-bad
     - a GDS written by the target with that cell under sfn_echo
     - ``FAIL withdrawn macro in the GDS: 1 cells named RM_IHPSG13_1P_2048x64*``
   * - floorplan-check-routed-bad
     - SCD pins of two flops swapped
     - ``FAIL scan chain 0: order differs from the plan at position 996 (1830 traced, 1844 planned)``, and 14 flops
       in no chain
   * - floorplan-check-routed-bad
     - one SCE on test_mode, the last flop of chain 7 renamed to a synchroniser stage, chain 6 planned on core_clk
     - ``FAIL scan enable: 1 SCE pins not from scan_en: 1 from test_mode``, ``FAIL scan chain 7: ends on the
       synchroniser stage``, ``FAIL scan chain 6: clocked from ['fe_clk'], planned core_clk``

Each target spoils its own copies in $(SFN_BUILD)/checks/bad (CHECKS_WORK) and greps for the failing line, so a
crash or a missing input does not pass it.

Not checked
-----------

- None of these runs saw the flow's clock tree, macro clock branch, detailed routes or extracted parasitics. The
  clock report must be run again on 6_final.odb with sign-off's SPEF files.
- The lead is measured on the rising edge, from the mean over every core_clk register, behind clock gates too.
- The tree walk knows buffers, inverters, delay cells and the sg13g2 clock gates. A register behind any other cell
  in its clock path is reported as not reached, which fails.
- The registers at ports and the skew figures are reported only. Sign-off judges them against its own bounds.
- Placed utilization is judged only against the floorplan's figure (it must not fall below it) and the floorplan's
  core. The standard-cell density has only the bound of 1, since the specification gives no ceiling.
- The GDS is checked by cell name and by the SRAM instances in the top cell. Its geometry is not compared with the
  kit's.
- A chain may hold buffers and delay cells only. An inverter in a chain breaks the trace, which fails.
