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

clock-3, routed
---------------

``make clock-report`` on the routed database with sign-off's extracted parasitics (signoff-1), one corner a session::

    core_clk arrivals: insertion 1.782 / 2.009 / 2.463 ns (min / mean / max, 11065 registers), skew 0.681 ns;
      at ports skew 0.483 ns over 221 registers, 0.331 ns at most from the mean
    fe_clk arrivals: insertion 0.768 / 0.950 / 1.267 ns, skew 0.498 ns
    hclk arrivals: insertion 0.712 / 0.725 / 0.743 ns, skew 0.031 ns
    macro clock lead: 0.459 to 0.753 ns over 10 SRAMs, band 0.7 to 0.9 ns at the slow corner
    macro clock lead: 0.239 to 0.352 ns over 10 SRAMs, band 0.2 to 0.4 ns at the fast corner
    (fast) core_clk arrivals: insertion 0.791 / 0.888 / 1.201 ns, skew 0.410 ns

.. list-table::
   :header-rows: 1

   * - Banks
     - Lead, slow (ns)
     - Lead, fast (ns)
   * - accumulator 0 and 2
     - 0.46
     - 0.24
   * - accumulator 1 and 3
     - 0.62
     - 0.30
   * - residual 0 to 3
     - 0.65 to 0.66
     - 0.32 to 0.33
   * - pilot 0 and 1
     - 0.75
     - 0.35

After routing the lead of every bank came out 0.1 to 0.2 ns shorter than on placement parasitics, and eight of the ten banks
miss the planned band at the slow corner, the accumulator banks by up to 0.24 ns. The fast corner is within its
band. The check fails, and the miss stands in signoff/pending. The delay chains were sized on placement parasitics;
sizing them again on the routed clock (an ECO on the macro branches) is the fix.

clock-4
-------

The macro branches of commit cdf9283 are fed from the clock pin's own net beside the register tree's input buffer,
and their drivers are sg13g2_buf_16. At the tree stage (placement parasitics)::

    macro clock: register mean 2.086 ns at slow, macro target 1.286 ns
    macro clock: accumulator branch with 0 delay stages, arrival 1.514 ns at slow
    macro clock: residual branch with 3 delay stages, arrival 1.357 ns at slow
    macro clock: pilot branch with 1 delay stages, arrival 1.370 ns at slow
    macro clock: slow register mean 2.273 ns, lead 0.687 to 0.896 ns

``make clock-report`` on the routed design of route-11 (no ECO), with sign-off's SPEF of signoff-2::

    (slow) core_clk arrivals: insertion 1.983 / 2.186 / 2.572 ns (min / mean / max, 11065 registers), skew 0.589 ns
    (slow) macro clock lead: 0.645 to 0.854 ns over 10 SRAMs, band 0.7 to 0.9 ns at the slow corner
    (fast) core_clk arrivals: insertion 0.870 / 0.961 / 1.152 ns (min / mean / max, 11065 registers), skew 0.282 ns
    (fast) macro clock lead: 0.307 to 0.388 ns over 10 SRAMs, band 0.2 to 0.4 ns at the fast corner

.. list-table::
   :header-rows: 1

   * - Banks
     - Lead, slow (ns)
     - Lead, fast (ns)
   * - accumulator 0 and 2
     - 0.645
     - 0.307
   * - accumulator 1 and 3
     - 0.767
     - 0.350
   * - residual 0 to 3
     - 0.725 to 0.728
     - 0.352 to 0.353
   * - pilot 0 and 1
     - 0.852 to 0.854
     - 0.387 to 0.388

Eight of the ten banks are now within the slow band; accumulator banks 0 and 2, the west column, are 55 ps short,
and the check still fails on them. The fast corner is within its band. The ECO stage measured 0.707 ns for the
accumulator branch as a whole and would trim one stage from the residual chain (eco-1), but its route did not
converge, so this design has no trim.

clock-5
-------

``make clock-report`` on the layout of eco-3 with signoff-3's SPEF. The first ECO round took out the repeater
that the wire repair had put 14 um from the accumulator branch's driver, in the path of banks 0 and 2, and one delay
stage of the residual chain::

    PASS core_clk arrivals: insertion 1.986 / 2.189 / 2.575 ns (min / mean / max, 11065 registers), skew 0.589 ns
    macro clock lead: 0.765 to 0.885 ns over 10 SRAMs, band 0.7 to 0.9 ns at the slow corner
    macro clock lead: 0.354 to 0.413 ns over 10 SRAMs, band 0.2 to 0.4 ns at the fast corner
    FAIL macro clock lead u_extractor.g_bank\[1\].u_bank.u_macro: 0.413 ns
    clock-report slow: 18 passed, 0 failed
    clock-report fast: 14 passed, 4 failed

.. list-table::
   :header-rows: 1

   * - Banks
     - Slow lead (ns), clock-4
     - Slow lead (ns), clock-5
     - Fast lead (ns), clock-5
   * - accumulator 0 and 2
     - 0.645
     - 0.772
     - 0.359
   * - accumulator 1 and 3
     - 0.767
     - 0.765 to 0.766
     - 0.354 to 0.355
   * - residual 0 to 3
     - 0.725 to 0.728
     - 0.882 to 0.885
     - 0.411 to 0.413
   * - pilot 0 and 1
     - 0.852 to 0.854
     - 0.854 to 0.857
     - 0.388 to 0.389

Every bank is now within the slow band. The residual stage that was taken out was worth 0.157 ns at the slow
corner, not the 0.09 ns that the ECO assumes, so the residual banks went from the bottom of the band to its top, and
at the fast corner they are 13 ps over the 0.4 ns that the check allows. The review asks for about 0.3 ns there.
The ECO's stage delay should be measured rather than assumed; until then this stays a miss of the check.

clock-6
-------

``make clock-report`` on route-13, the fenced floorplan's detailed route without ECO, with signoff-6's SPEF::

    (slow) core_clk arrivals: insertion 2.005 / 2.200 / 2.788 ns (min / mean / max, 11065 registers), skew 0.783 ns
    (slow) macro clock lead: 0.693 to 1.073 ns over 10 SRAMs, band 0.7 to 0.9 ns at the slow corner
    (fast) core_clk arrivals: insertion 0.875 / 0.962 / 1.303 ns, skew 0.428 ns
    (fast) macro clock lead: 0.280 to 0.471 ns over 10 SRAMs, band 0.2 to 0.4 ns at the fast corner

The residual banks, set to a lead of 0.74 ns in place of 0.80, are now inside both bands (0.810 to 0.812 ns slow,
0.370 to 0.371 ns fast). The accumulator branch reached its target once its repeaters stood 1000 um apart (cts-4),
but on the routed wires its banks spread from 0.693 ns (bank 3) to 1.030 ns (bank 0). The branch's leaves were
placed 10 um below each clock pin, which for the MX banks 2 and 3, whose pins are on their top edge, is inside the
macro: they were legalized at y 1190 and 1198 um, below the banks and about 200 um from their pins. The flow now
puts each leaf outside its bank's pin edge (commit 9274262, not yet run). The pilot banks lead by 1.07 ns and no ECO
round ran to trim them. Register skew at the slow corner is 0.783 ns against 0.68 ns on the first routed layout.

.. list-table:: Macro clock lead, slow corner (ns), routed wires
   :header-rows: 1

   * - Banks
     - clock-5 (eco-4)
     - clock-6 (route-13)
   * - accumulator 0 and 1
     - 0.765 to 0.886
     - 1.016 and 1.030
   * - accumulator 2 and 3
     - 0.765 to 0.886
     - 0.705 and 0.693
   * - residual 0 to 3
     - about 0.80 (0.411 to 0.413 fast)
     - 0.810 to 0.812 (0.370 to 0.371 fast)
   * - pilot 0 and 1
     - 0.765 to 0.886
     - 1.072 and 1.073

clock-8
-------

clock-8 is ``make clock-report`` on rec-3's final database with signoff-8's extracted SPEF for each corner (the
same figures came from the hand-off SPEF). Every bank's lead is inside both bands, after the ECO round put three
stages ahead of each accumulator leaf and two ahead of each pilot leaf::

    macro clock lead: 0.759 to 0.794 ns over 10 SRAMs, band 0.7 to 0.9 ns at the slow corner
    macro clock lead: 0.312 to 0.349 ns over 10 SRAMs, band 0.2 to 0.4 ns at the fast corner
    PASS core_clk arrivals: insertion 2.026 / 2.214 / 3.038 ns (min / mean / max, 11065 registers), skew 1.012 ns;
      at ports skew 0.305 ns over 219 registers

The register tree's skew at the slow corner is 1.012 ns over all registers, against 0.589 ns on eco-4, with the
latest register at 3.038 ns. The launch and capture latencies of the worst setup paths were not read in this pass,
so it is not known how much of the setup miss the spread costs.

tree-1: buffer sizes and channel roots on release 1.0's placement
-----------------------------------------------------------------

power-1 put 61% of the clock network's power in 2,034 leaf buffers, 2,012 of them sg13g2_buf_16 with about six sinks
each, and 2.9 mW in dummy loads. tree-1 built the core_clk tree again on rec-7's detailed placement (release 1.0's
netlist) with other buffer sizes, and measured the register arrivals at the slow corner on placement estimates.
The clock group's power is OpenSTA's ``report_power`` with default activity, so it counts every gated tree as
running and serves only to compare the variants with each other. c1 and c2 also went on through the macro clock
branch, repair and global route, where the arrivals are taken on the global routes.

.. list-table:: tree-1, core_clk registers, slow corner (ns); clock group in mW at default activity
   :header-rows: 1

   * - Variant
     - Leaf / tree buffer, spacing
     - Insertion min / mean / max
     - Skew
     - Clock group
   * - c0 (1.0's settings)
     - buf_16 / buf_16, 250 um
     - 1.902 / 2.073 / 2.386
     - 0.484
     - 56.9
   * - c1
     - buf_4 / buf_8, 250 um
     - 2.142 / 2.325 / 2.653
     - 0.511
     - 36.3
   * - v2
     - buf_2 / buf_8, 250 um
     - 2.382 / 2.649 / 3.043
     - 0.661
     - 33.5
   * - c3
     - buf_4 / buf_16, 500 um
     - 1.819 / 2.348 / 2.827
     - 1.009
     - 36.9
   * - c4
     - buf_8 / buf_16, 500 um
     - 1.730 / 2.210 / 2.693
     - 0.963
     - 43.2
   * - c5
     - c1 with a root in each bank channel
     - 2.219 / 2.475 / 2.841
     - 0.622
     -
   * - rec-7 at global route
     - buf_16 / buf_16, 250 um
     - 1.785 / 2.041 / 2.451
     - 0.667
     -
   * - c1 at global route
     - buf_4 / buf_8, 250 um
     - 2.111 / 2.388 / 2.811
     - 0.700
     -

Small leaf buffers cut the tree's own power by about a third but add 0.25 to 0.3 ns of insertion, and a wider
repeater spacing doubles the skew. On the global routes of rec-7 the latest registers were a gated correlator site
and the accumulator channel's read registers at its east end; on c1 they were the extractor's read registers in the
channel between the residual bank rows (leaf ``clkbuf_leaf_803``, 2.81 ns). In rec-7's routed layout 34 clock nets
are longer than 1.5 times their bounding box and over 200 um, the worst 969 um for 209 um, all running round banks.
A root of its own in each bank channel (c5) kept the channel registers inside the spread but moved the rest later.

tree-2: the gated design's first trees
--------------------------------------

gate-2 placed the gated RTL (without the extractor and tracker groups, which came later) on release 1.0's floorplan
and flow. Its core_clk net has 202 clock gates and 1,443 free registers as sinks, against 106 and 7,728 in 1.0. The
tree builder builds a tree to the gates' clock pins and one below each gate, and balances them by delaying the gates
whose subtrees are short. tree-2 built trees on that placement.

.. list-table:: tree-2, core_clk registers, slow corner (ns), placement estimates unless noted
   :header-rows: 1

   * - Variant
     - Leaf / tree buffer, options
     - Insertion min / mean / max
     - Skew
   * - gC0 (1.0's settings)
     - buf_16 / buf_16
     - 2.247 / 2.532 / 2.931
     - 0.684
   * - gA
     - buf_4 / buf_8, trunk rule on 9 nets
     - 2.591 / 2.923 / 3.305
     - 0.714
   * - gA at global route
     - as gA
     - 2.614 / 3.006 / 3.421
     - 0.807
   * - gV1
     - buf_8 / buf_16, balanced levels
     - 2.241 / 2.582 / 3.015
     - 0.775
   * - gV2
     - buf_4 / buf_16, balanced levels
     - 2.420 / 2.748 / 3.092
     - 0.672
   * - gV4
     - buf_4 / buf_16, gates clustered by 8 within 100 um
     - 2.272 / 2.703 / 3.114
     - 0.842
   * - gK1
     - buf_16 / buf_16, gates cloned to parts within 150 um (440 clones of 178 gates)
     - 2.260 / 2.515 / 2.966
     - 0.707
   * - gK2
     - buf_8 / buf_16, gates cloned to parts within 100 um (527 clones of 181 gates)
     - 2.148 / 2.460 / 2.877
     - 0.729
   * - trial-1's tree, on trial-1's placement (every group gated)
     - as gK2, repeaters every 400 um after the tree
     - 2.114 / 2.417 / 2.937
     - 0.824
   * - gK3, on trial-1's placement
     - as gK2, repeaters every 1000 um after the tree (566 clones of 197 gates)
     - 1.955 / 2.246 / 2.532
     - 0.577
   * - gK5, on trial-1's placement
     - as gK3, clones split by span alone (2,028 clones of 218 gates)
     - 2.025 / 2.328 / 2.816
     - 0.791

On gV1 the gates' clock pins arrive between 1.56 and 2.25 ns and their registers 0.59 ns later on average, but
1.1 to 1.4 ns later below the derotator's product-sum gates, whose 148 registers each are spread over 150 um and
more. That subtree sets the insertion of the whole tree. gA closed setup at global route (+0.005 ns at the slow
corner after repair, hold -0.053 ns at the fast corner after the antenna repair, no overflow) with 24 setup and 426
hold buffers in its repair stage, against 117 and 390 in rec-7.

The placer spreads a gate's registers by their data, so 178 of the 202 gates had registers more than 150 um apart.
Cloning each such gate into parts within 100 to 150 um (gK1, gK2) changed the insertion little (gK1 2.515 ns mean
against gC0's 2.532 ns with the same buffers), and 98% of the registers fall within 0.34 ns (gK2: 2.275 to 2.618
ns), about as in gC0. The spread
beyond that comes from a few places: registers beside the lower accumulator bank row on repeaters that the wire
repair after the tree added (``wire35051``, 2.68 to 2.88 ns), the odd lane's hold chain and sites, and, at the early
end, registers hung straight on branch buffers (``clkbuf_6_*__f``, 2.15 ns).

The wire repair's repeaters every 400 um made the latest registers of trial-1's first tree, on the bank control
gates' subtrees, and with repeaters every 1000 um (gK3) the skew fell from 0.824 to 0.577 ns on the same placement.
Main's flow builds gK3's tree, and trial-1 was run again from the tree stage with it.

None of these trees meets the 0.45 ns skew or the lower insertion that release 1.1 asks for. The gated design
needs gates whose registers stay local, a trunk to the gates with the non-default rule, and gated subtrees balanced
against each other rather than padded with delay buffers.

With the gated design's tree, the accumulator banks led their own read registers by 0.89 to 0.93 ns, and the
residual banks by 0.56 to 0.58 ns, while the leads to the register mean were 0.92 and 0.70 ns (review finding G1).
The macro clock stage now sizes each branch against the mean of its banks' read registers and trims the chain on
the legal placement, where the spread of a chain's buffers had cost 0.1 to 0.2 ns. On gA's tree that gave leads of
0.746 to 0.827 ns at the slow corner and 0.274 to 0.335 ns at the fast corner (gA2, placement estimates).

clock-9: release 1.0's macro clock lead to its own read registers
-----------------------------------------------------------------

The clock report now measures each bank's lead against its own read registers (G1). Run on rec-7's final database
with signoff-12's extracted SPEF, it fails on release 1.0's layout at both corners, while the lead to the register
mean stays inside the bands as own-12 reported::

    macro clock lead: 0.805 to 1.106 ns over 10 SRAMs, band 0.7 to 0.9 ns at the slow corner
    FAIL macro clock lead u_accumulator.g_bank\[1\].u_bank.u_macro: 1.073 ns to its 64 read registers (0.830 ns to the register mean)
    macro clock lead: 0.353 to 0.504 ns over 10 SRAMs, band 0.2 to 0.4 ns at the fast corner

Eight banks lead their read registers by more than the slow band and seven by more than the fast one. The read
registers in the two bank channels are among the latest registers of 1.0's tree (tree-1), so their banks' clock
pins lead them by more than they lead the mean. Sign-off's setup and hold at the SRAM pins passed on that layout
(signoff-12), so the wider lead cost no timing there, but 1.0 did not hold the specification's band against the
registers at the pins. This is listed as a weakness of release 1.0.

tree-3: clones kept on one side of every bank, and a skew trim
--------------------------------------------------------------

In trial-1's routed layout the latest registers (4.48 ns) were 48 bank control registers behind one clone of the
accumulator's control gate. The clone rule stopped at 16 registers, and those 16 lay on both sides of the lower
accumulator bank row, up to 700 um apart, so their leaf wire ran round the banks. tree-3 built trees on trial-1's
placement (the gated RTL of 120049e) with other clone rules, and measured every register's core_clk arrival at the
slow corner on placement estimates. The clock group is OpenSTA's ``report_power`` at default activity, for comparing
the variants with each other only.

.. list-table:: tree-3, core_clk registers, slow corner (ns); clock group in mW at default activity
   :header-rows: 1

   * - Variant
     - Clone rule and options
     - Clones
     - Insertion min / mean / max
     - Skew
     - Clock group
   * - gK3 (main's tree before)
     - within 100 um or 16 registers at most
     - 566
     - 1.955 / 2.246 / 2.532
     - 0.577
     - 70.6
   * - nA
     - as gK3, but never across an SRAM or over 250 um
     - 875
     - 2.045 / 2.331 / 2.541
     - 0.496
     - 81.9
   * - nB
     - nA with sg13g2_buf_16 leaves
     - 875
     - 2.037 / 2.305 / 2.571
     - 0.534
     - 84.9
   * - nC
     - at most 8 registers a clone, never across an SRAM or over 250 um
     - 1,578
     - 2.047 / 2.327 / 2.538
     - 0.491
     - 111
   * - nE
     - nA, then one buffer in front of each register group 0.35 ns ahead of the late end (33 buffers)
     - 875
     - 2.166 / 2.332 / 2.541
     - 0.376
     - 82.1
   * - nG (main now)
     - nA, then the subtree trim (5 buffers)
     - 875
     - 2.173 / 2.337 / 2.527
     - 0.355
     - 82.0
   * - nF
     - at most 8 registers within 80 um a clone, no tree below the gates (``-clk_nets`` with the three clock
       nets), then the subtree trim (62 buffers in six rounds)
     - 2,925
     - 2.191 / 2.395 / 2.574
     - 0.383
     - 45.1

The rule that keeps every part on one side of each bank and within 250 um took the skew from 0.577 to 0.496 ns but
added 0.085 ns of mean insertion, since it makes 309 more clones and the tree to the gates grows. Larger leaves (nB)
and smaller clones (nC) changed neither figure much. The early end of nA was a few groups hung directly on branch
buffers (u_bist.select, 2.045 ns) and free leaves north of the lower accumulator bank row, 1% of the registers
below 2.18 ns. A buffer in front of each early group (nE) or of each early subtree (nG) lifted that end to 2.17 ns;
the subtree form needs 5 buffers where the group form needs 33. nG is main's tree.

The clock paths read on nA and nE show where the insertion comes from. A gated register sits about 13 buffers below the clock pin:
the input buffer, six levels of the tree to the gates with a repeater pair at two of them, the leaf, the gate, and
two levels below the gate. The tree builder pads every shallower branch with buffers to that depth, so the free
registers' tree starts behind a chain of seven delay buffers (0.75 ns), and on nE 92% of all registers carry one to
three such buffers. The mean insertion is therefore set by the gated branches' depth. nF removed the two levels below the
gates by having the tree builder build only the three clock nets, so that each gate drives its registers directly:
the clock buffers fell from 4,346 to 1,310 and the clock group at default activity from 82 to 45 mW. But the gates'
own delay then came out unbalanced, the trim had to pad the free registers by up to six stages, and each round moved
the late end up (2.321 to 2.546 ns), so the mean insertion rose to 2.395 ns. None of these trees has less insertion
than release 1.0's tree (2.041 ns at global route, 2.207 ns on signoff-12's parasitics).

skew-1: the trim again on the routed wires
------------------------------------------

On rec-8a's detailed route (before the ECO, on the flow's extraction) the core_clk registers spread from 2.191 to
2.660 ns at the slow corner, 0.470 ns, against 0.355 ns at the tree stage. Only 8 of the 11,111 registers lie below
2.21 ns and 20 above 2.62 ns. The early ones sit below the lane product gates of the even lane and the read gate of
residual bank 0, the late ones below two clones of the accumulator's data gate and on a few report FIFO entries.

The ECO stage now repeats the tree stage's subtree trim on the extracted wires, against the latest register rather
than the 99.9th percentile, padding every subtree that lies wholly more than 0.42 ns ahead of it while its own latest
register stays 0.12 ns inside. skew-1 ran those commands on rec-8a's routed database with the new nets on
estimates::

    skew trim: pass 1, registers 2.191 to 2.660 ns routed, 2 pads
    skew trim: pass 2, registers 2.260 to 2.660 ns routed, 0 pads
    skew trim: 2 buffers
    probe: after trim 11111 registers min 2.260 mean 2.437 max 2.660 skew 0.400

Two buffers take the spread from 0.470 to 0.400 ns and the mean from 2.431 to 2.437 ns. The late end is left as it
is, so the insertion stays above release 1.0's.
