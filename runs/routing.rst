Routing
=======

route-1
-------

The first global route ran on the placed and repaired design of the earlier floorplan, with the layer adjustments
of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. Pin access took 15 minutes on 4 threads. The router then ran its
extra iterations for over 40 minutes without clearing the overflow, so we stopped it and routed once more with
five iterations and congestion allowed, to see where it was::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          374085        175897           47.02%             0 /  1 / 141
    Metal3          495513        271125           54.72%             3 /  0 / 275
    Metal4          932472        200218           21.47%             1 /  3 / 1248
    Metal5          947086        274303           28.96%             4 /  1 / 1348
    TopMetal1         163774         15036            9.18%             0 /  2 / 256
    Total          2912930        936579           32.15%             8 /  7 / 3268

Usage was low overall, and the overflow sat in a few places. Summed over 200 um squares of the congestion report,
1,950 of the 3,268 came from x = 800 to 1,200 um and y = 1,200 to 1,600 um, under and around the 40 um gap between
the two accumulator columns, with the channel's nets (bank read and write data, BIST data, the derotator's
coefficients) in every report line. A second run with 0.3 on Metal2 and Metal3 also overflowed, so the capacity
setting was not the cause.

The logic channel between the accumulator rows reaches the rest of the block only through that gap and the channel's
ends. We widened the gap between the accumulator columns to 150 um and between the residual columns to 100 um, kept
placement out of both, and placed again.

route-2
-------

With the wider gaps the placed design again overflowed in the router's first pass. A five-iteration run with
congestion allowed put 3,485 of overflow in the same area. Most of it (about 2,300) was horizontal, in cells of a
capacity of 0 to 2 over the accumulator banks next to the gap (x = 1,000 to 1,250 um, y = 1,250 to 1,440 and 1,580
to 1,760 um). Metal1 to Metal4 are blocked over an SRAM, so Metal5, which also holds the SRAM supply straps, is the
only horizontal layer there. The layer adjustments were the other lever, judged with the same five iterations:

.. list-table::
   :header-rows: 1

   * - Metal2
     - Metal3
     - Metal4 to TopMetal1
     - Overflow
     - Usage
   * - 0.65
     - 0.5
     - 0.15
     - 3,485
     - 32.8%
   * - 0.65
     - 0.5
     - 0
     - 1,026
     - 27.4%
   * - 0.5
     - 0.35
     - 0
     - 881
     - 24.6%

The flow now uses the last row and leaves pin access to the detailed router.

route-3
-------

The flow's global route with those adjustments and 50 congestion iterations ended in 24 minutes with::

    Metal5         1142320        239595           20.97%             7 /  1 / 915
    Total          3766794        994792           26.41%            15 /  8 / 1119
    [ERROR GRT-0116] Global routing finished with congestion.

More iterations did not help: five gave 881 and 30 gave 736. The overflow stays over the accumulator banks on Metal5.
With the time left in this pass we did not move the floorplan again. The stage now allows the congestion after 30
iterations (736 left, 668 of it on Metal5) and leaves it to the detailed router, whose passes are capped at 30, so
that what it cannot clear is counted in the routed database rather than hidden.

route-4
-------

With the reset trees of sg13g2_buf_8 (placement record, place-3), the global route of the frozen RTL gave::

    Metal5         1142320        242228           21.20%             3 /  0 / 685
    global route: slow setup -2.101 hold -0.069 ns
    global route: fast setup 3.204 hold -0.303 ns
    [INFO GRT-0012] Found 398 antenna violations.
    [INFO GRT-0302] Inserted 399 jumpers for 301 nets.
    [INFO GRT-0012] Found 116 antenna violations.

The worst setup path runs from an accumulator read register through the bank mux and the 32-bit add to the write
register, inside the accumulator channel, 2.1 ns late with global-route parasitics against about zero at placement.
The channel's detours cost that. The reset recovery paths, 4.6 ns late before the reset trees were strengthened, no
longer lead.

Each round of antenna repair reran the congested incremental route, and the second round had not ended after 20
minutes, so we stopped it. The stage now routes with ten congestion iterations, counts antenna violations without
repairing them, and leaves one repair round to the routed wires.

route-5
-------

The flow's global route for the routed run (``make route``, ten congestion iterations, no antenna repair)::

    Metal3          645834        333545           51.65%             3 /  0 / 180
    Metal5         1142320        234196           20.50%             4 /  0 / 501
    Total          3766794        970234           25.76%             8 /  4 / 695
    global route: slow setup -1.567 hold -0.329 ns
    global route: fast setup 3.204 hold -0.194 ns
    [INFO ANT-0002] Found 365 net violations.
    [INFO ANT-0001] Found 407 pin violations.

Detailed routing started from this database against the rule of starting only without overflow and with timing
nearly met, because this pass must reach a routed GDS and a full sign-off run to count every class of violation.
The next floorplan has to give the accumulator channel more room (a wider channel between the rows, or the banks
in one row along the north edge) before routing is judged again.

route-6
-------

Detailed routing of route-5 on 10 threads took 1 hour 18 minutes, 13 minutes of it for the first pass::

    [INFO DRT-0199]   Number of violations = 48571.     (first pass)
    [INFO DRT-0199]   Number of violations = 14310.     (first optimization pass, 20 minutes)
    [INFO DRT-0199]   Number of violations = 355.       (fourth)
    [INFO DRT-0199]   Number of violations = 9.         (21st to 30th)
    Total wire length = 6214599 um.
    Total number of vias = 685492.
    [INFO ANT-0002] Found 372 net violations.
    [INFO ANT-0001] Found 406 pin violations.

The nine violations left are Metal4 shorts between x = 1,127 and 1,146 um at y = 1,427 to 1,448 um, on the top edge
of accumulator bank 3, where the channel's wires meet the bank's Metal4 supply pins. Antenna violations were not
repaired in this pass (one repair round would have rerouted every touched net). During pin access the router
warned that 400 pins of accumulator banks 2 and 3 and residual banks 0 and 1 lie off its routing grid
(DRT-0418); it found access points for all of them. The picture is runs/routed.png.

route-7
-------

Floorplan and flow of commit cdf9283 (same frozen RTL and outline). Three changes came from route-5 and route-6:

- The accumulator channel is 200 um wide (130 before), and the block starts 200 um from the west edge (60 before),
  so that both ends of the channel open onto placement area. The overflow of route-5 sat at the channel's mouths
  beside the column gap (x 800 to 1,100 um and 1,600 to 1,800 um, y 1,300 to 1,700 um), where the channel's wires
  turned south and spilled onto Metal5 over the banks.
- Tracks up to Metal5 on the cells' grid (0.48 um across, 0.42 um up); the platform's tracks ran at 0.42 um across
  on Metal2 and Metal4, off the 0.48 um sites.
- Each bank's height is chosen so that a Metal3 track runs through the middle of its pins (route-6 had 400 pins off
  the router's grid on the banks whose pins face up).

The global-route stage now repairs on the global routes and puts in antenna diodes (``make route``, 6 threads,
9 min)::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    Metal2          413142        196400           47.54%             0 /  0 /  0
    Metal3          673559        317965           47.21%             0 /  0 /  0
    Metal5         1155300        175373           15.18%             0 /  0 /  0
    Total          3370906        832636           24.70%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:01:44
    global route: slow setup -2.052 hold -0.251 ns
    design repaired: slow setup -1.944 hold -0.355 ns
    setup repaired: slow setup -0.018 hold -0.355 ns
    [INFO RSZ-0046] Found 372 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    hold repaired: slow setup -0.018 hold 0.016 ns
    hold repaired: fast setup 3.158 hold -0.070 ns
    [INFO GRT-0012] Found 251 antenna violations.
    [INFO GRT-0015] Inserted 80 diodes.
    [INFO GRT-0012] Found 0 antenna violations.
    global route final: slow setup -0.018 hold 0.017 ns
    global route final: fast setup 3.144 hold -0.070 ns
    Design area 2712315 um^2 62% utilization.

No overflow, setup 18 ps short at the slow corner and one hold endpoint 70 ps short at the fast corner (the scan
input of u_correlator.u_lane_odd.g_site[1].u_site.total_imag[9]), which the hold repair could not mend within its
margin. That is timing nearly met, so detailed routing started from this database.

route-8
-------

The same flow with a 260 um accumulator channel, run beside route-7 to judge the channel's width at global route::

    Total          3374574        834136           24.72%             0 /  0 /  0
    global route: slow setup -1.902 hold -0.397 ns
    global route: fast setup 2.983 hold -0.212 ns

Also without overflow, 0.15 ns better before repair but with worse hold. The run was stopped after this first
route, since route-7 had already repaired to -0.018 ns; the 200 um channel stands.

route-9
-------

Detailed routing of route-7 (commit cdf9283, 10 threads, beside other runs)::

    [INFO DRT-0199]   Number of violations = 34712.     (first pass, 15 minutes)
    [INFO DRT-0199]   Number of violations = 827.       (third optimization pass)
    [INFO DRT-0199]   Number of violations = 620.       (seventh and eighth)
    [INFO DRT-0199]   Number of violations = 600.       (ninth, 13 minutes for that pass alone)

The DRC report of the fifth pass held 399 shorts, 255 Metal spacing and 13 cut spacing violations, nearly all
between x = 1,300 and 1,700 um and y = 1,100 to 1,400 um, over and just below accumulator bank 3, on Metal4 and
TopMetal1. On Metal4 the wires shorted to VDD and VSS, the banks' own upright supply pins (for example net36756
against VDD at x = 1,300.9 um, y = 1,212 to 1,221 um); on TopMetal1 they shorted to each other, 96 of them on
accumulator_read_data bits, the read registers' outputs that run south over the banks to the BIST read mux. Two
causes stand out. TopMetal1's wires are 1.64 um wide at 1.64 um spacing, 3.28 um apart, while its tracks run at
the LEF's pitch of 2.28 um, so global routing counted about 1.44 times the room that the router finds; and over
the SRAMs Metal4 is broken up by the banks' obstructions and supply pins, which global routing counted as room.
A region adjustment of Metal4 over the banks (tried beside this run) left the global routes over the banks as
they were, so the run was stopped after the ninth pass in favour of route-10.

route-10
--------

The global-route stage with a routing obstruction on Metal4 over every bank and a TopMetal1 adjustment of 0.35
(for the 3.28 um wire pitch against 2.28 um tracks, and the straps)::

    Metal4          886285        138824           15.66%             0 /  0 /  0
    TopMetal1          92995          3893            4.19%             0 /  0 /  0
    Total          3221281        857471           26.62%             0 /  0 /  0
    global route: slow setup -1.981 hold -0.378 ns
    setup repaired: slow setup -0.010 hold -0.378 ns
    hold repaired: slow setup -0.010 hold 0.079 ns
    hold repaired: fast setup 3.117 hold 0.003 ns
    [INFO GRT-0012] Found 240 antenna violations.
    [INFO GRT-0015] Inserted 107 diodes.
    [INFO GRT-0012] Found 0 antenna violations.
    global route final: slow setup -0.010 hold 0.079 ns
    global route final: fast setup 3.117 hold -0.039 ns
    Design area 2714191 um^2 62% utilization.

No overflow; setup 10 ps short at the slow corner and hold 39 ps short at the fast corner after the antenna
diodes, which the ECO stage repairs on the routed wires. Detailed routing started from this database.

route-11
--------

Detailed routing of route-10 (``flow/detail_route.tcl``, 14 threads, alone on the machine), 78 minutes in all::

    [INFO DRT-0199]   Number of violations = 34724.     (first pass, about 18 minutes after 7 of pin access)
    [INFO DRT-0199]   Number of violations = 43.        (fourth optimization pass)
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 6233636 um.
    Total number of vias = 665077.
    [INFO ANT-0002] Found 42 net violations.
    antennas: 42 nets over the ratio after routing round 1
    [INFO GRT-0015] Inserted 78 diodes.
    [INFO DRT-0199]   Number of violations = 0.             (second route)
    antennas: 1 nets over the ratio after routing round 2
    [INFO GRT-0015] Inserted 1 diodes.
    [INFO DRT-0199]   Number of violations = 0.             (third route)
    antennas: 0 nets over the ratio at the end of the stage

With Metal4 kept off the banks and TopMetal1 derated, the router cleared every violation; the region over bank 3
that held route-9's 600 violations routed in the first optimization passes. Each antenna round is a full pass of
the router (about 15 minutes here), so the ECO stage now allows one round after its own route.

eco-1
-----

The ECO stage (``flow/eco.tcl``, 14 threads) on route-11. Its extraction, with sign-off's corner scale of the
capacitance, read the routed design about 2.1 ns worse than the global routes had::

    routed: slow setup -2.091 hold -0.028 ns
    routed: fast setup 3.196 hold -0.038 ns
    macro clock: accumulator lead 0.707 ns routed, 0 delay stages taken out
    macro clock: residual lead 0.727 ns routed, 1 delay stages taken out
    macro clock: pilot lead 0.853 ns routed, 0 delay stages taken out
    [INFO RSZ-0034] Found 117 slew violations.
    [INFO RSZ-0036] Found 187 capacitance violations.
    [INFO RSZ-0094] Found 200 endpoints with setup violations.
    repaired: slow setup 0.000 hold 0.090 ns
    repaired: fast setup 3.365 hold 0.021 ns
    eco: 90234 cells kept in place, 544 nets changed
    eco: 2292 more nets with extended wire points routed again
    [INFO DRT-0199]   Number of violations = 962548.    (first pass of the ECO's route)

The repair met setup and hold on the extracted wires, but the ECO's detailed route began its first pass with
962,548 violations, where the same script's route on the route-6 database had none at that point, and was stopped
after it (953,233 left). The final views of this pass were therefore made from route-11 directly (``make final
FINAL_FROM=5_2_route``), without the ECO, and sign-off (signoff-2) judges that layout.

The cause was found with short trials on the route-11 database (eco-probe), each running the ECO's steps up to the
first pass of the router at 5 threads, with the wires of one net in 200 (about 450 nets) taken out:

.. list-table::
   :header-rows: 1

   * - Trial
     - First pass of the router
   * - incremental global route, fill out and in, no layer setting
     - 441 violations
   * - the same with ``set_routing_layers`` before the route
     - 441 violations
   * - the same after ``extract_parasitics`` in the session
     - stopped at once: ``[ERROR DRT-1010] Unsupported non-orthogonal wire ... layer Metal2 on net net33335``

The 2,374 nets whose wires carry an extended point read correctly until the extraction puts the wires in its own
order, and after it the router reads them as diagonals. eco-1 had destroyed the wires of the 2,292 nets that
stopped the router, which hid the error, and its first pass then found 962,548 violations. With the extraction out
of the session, the same first pass found 4,731 (eco-2), so we read those shorts as the rest of the reordered
wiring misread in the same way. We did not take them apart further. The
extraction now runs in a stage of its own (``flow/extract.tcl``, 5_3_extract) that writes the SPEF for both corners,
and the ECO reads it into a fresh copy of the routed database. The workaround for extended points is gone.

eco-2
-----

The ECO stage on route-11 with the extraction in its own stage (5_3_extract, 2.5 minutes) and 11 threads, beside a
DRC deck run. The repair read and reached what eco-1 had, and the new step for short macro clock leads took out the
repeater that the wire repair had put 14 um from the accumulator branch's driver, in the path of banks 0 and 2::

    routed: slow setup -2.091 hold -0.028 ns
    routed: fast setup 3.196 hold -0.038 ns
    macro clock: u_accumulator.g_bank[2].u_bank.u_macro/A_CLK lead 0.646 ns routed, repeaters taken out: max_length36308
    macro clock: accumulator mean lead 0.787 ns routed, 0 delay stages taken out
    macro clock: residual mean lead 0.727 ns routed, 1 delay stages taken out
    repaired: slow setup 0.000 hold 0.090 ns
    repaired: fast setup 3.365 hold 0.021 ns
    eco: 90233 cells kept in place, 545 nets changed

The router's first pass found 4,731 violations and its sixth none, 23 minutes in all. The antenna check then found
18 nets over the ratio, most of them accumulator read nets, and 39 diodes went in. The route after them stalled::

    [INFO DRT-0199]   Number of violations = 927.      (first pass after the diodes)
    [INFO DRT-0199]   Number of violations = 152.      (seventh)
    [INFO DRT-0199]   Number of violations = 142.      (ninth, five minutes a pass)
    Short on TopMetal1: net:_082538_ net:accumulator_read_data\[129\]
      bbox = (1513.1000, 1205.1800) - (1513.9200, 1222.8200)

All of the remaining violations lay on TopMetal1, Metal4 and Metal5 among accumulator read nets beside the east bank
column, and the run was stopped. It had not saved the clean route before the antenna round, so that was lost too.
The ECO session had set none of the global route stage's layer adjustments, and its incremental global routes,
the antenna round's among them, counted TopMetal1 at its full track count. The stage now sets the same adjustments
before its first incremental global route, repairs setup with a margin of 0.02 ns, and saves the route before the
antenna round (5_3_eco_routed.odb).

eco-3
-----

The ECO stage again, with the layer adjustments, a setup margin of 0.02 ns and the checkpoint after its route
(50 minutes to the checkpoint at 11 threads). A first start of this run read a wrong net pattern in the lead step,
so the step found no SRAM clock pin and did nothing; the step now stops the stage when a branch has no clock pin,
and the run was started again. Its lines::

    macro clock: u_accumulator.g_bank[2].u_bank.u_macro/A_CLK lead 0.646 ns routed, repeaters taken out: max_length36308
    macro clock: accumulator mean lead 0.787 ns routed, 0 delay stages taken out
    [INFO RSZ-0038] Inserted 57 buffers in 281 nets.
    [INFO RSZ-0032] Inserted 26 hold buffers.
    repaired: slow setup 0.010 hold 0.090 ns
    repaired: fast setup 3.365 hold 0.021 ns
    eco: 90231 cells kept in place, 550 nets changed
    [INFO DRT-0199]   Number of violations = 4652.     (first pass)
    [INFO DRT-0199]   Number of violations = 0.        (seventh pass)
    antennas: 20 nets over the ratio after routing round 1
    [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
    [INFO GRT-0015] Inserted 59 diodes.
    [INFO DRT-0199]   Number of violations = 1228.     (first pass after the diodes)
    [INFO DRT-0199]   Number of violations = 192.      (fifth)

The route after the diodes stalled as in eco-2, with 154 of its 278 violations on TopMetal1 and 54 on Metal4, so
the layer adjustments were not the cause. Seven of the 20 nets over the ratio are accumulator read nets. The
antenna round reroutes each net with a diode whole, and in eco-2 the violations that stayed lay on such nets over
bank 3, on TopMetal1, where Metal4 is closed; eco-3's were not located. The run was stopped, and the final views of this pass were made from the
checkpoint after the ECO's route (5_3_eco_routed.odb). That layout keeps the 20 nets over the antenna ratio, and the
router's own count of routing violations on it is zero. The antenna round is now out of the ECO stage, which counts
the nets over the ratio and writes the database that the checkpoint held. For this pass the checkpoint was copied to
5_3_eco.odb rather than running the stage again.

Still to try for the antenna round: one iteration of repair_antennas, as GRT-0121 asks, and diodes for the nets
that the repair changes before the ECO's route rather than after it.

eco-4
-----

The second ECO round (5_4) on eco-3's database, 8 threads. Its own extraction read the layout exactly as signoff-3
had, and the repair then had 88 nets to change::

    routed: slow setup -0.286 hold 0.027 ns
    routed: fast setup 3.078 hold -0.053 ns
    macro clock: accumulator mean lead 0.769 ns routed, 0 delay stages taken out
    macro clock: residual mean lead 0.884 ns routed, 0 delay stages taken out
    [INFO RSZ-0034] Found 69 slew violations.
    [INFO RSZ-0036] Found 135 capacitance violations.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    repaired: slow setup 0.023 hold 0.100 ns
    repaired: fast setup 3.078 hold 0.022 ns
    eco: 90425 cells kept in place, 88 nets changed
    [INFO DRT-0199]   Number of violations = 732.     (first pass)
    [INFO DRT-0199]   Number of violations = 0.       (fourth pass, 9 minutes in all)
    antennas: 19 nets over the ratio at the end of the stage

The round took 25 minutes. The final views of this pass come from it (``make final``, FINAL_FROM 5_4_eco).

eco-5a, eco-5b and eco-5c
-------------------------

Third ECO round (5_5) on eco-4's database, 11 threads, stopped each time in its detailed route. eco-4's log shows
why its repair had missed on the extracted wires::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

Every net that the repair changed lost its extracted parasitics and was timed with no wire at all, so the repair saw
+0.023 ns where sign-off read -0.262 ns, and it buffered 15 of 135 capacitance violators. A probe on eco-4's
database compared the placement estimate of every net with its extraction: the extraction reads 1.12 to 1.23 times
the estimate in the median of each size bin, and up to 3.5 times on the accumulator read nets that run across bank 3
(accumulator_read_data[70], 108 fF estimated, 378 fF extracted). The round now estimates every net from placement
with the wire scaled by 1.25 before it reads the SPEF, so the nets that the repair changes get an estimate. It also
puts buffers on the clock pins over 0.15 ns of slew, diodes on the 24 sink pins over the antenna ratio, keeps cells
out of an NWell keep-out beside the SRAMs, and routes net32726 again. Its lines in eco-5a::

    clock slew: 6 pins of clknet_3_2__leaf_u_correlator.u_lane_even.g_site\[12\].u_site.gated_clk behind a buffer ...
    [INFO RSZ-0038] Inserted 170 buffers in 307 nets.
    electrical: 19 drivers buffered, 0 nets still over a limit
    repaired: slow setup 0.104 hold 0.101 ns
    antenna diodes: 24 sink pins from 5_4_eco_antennas.rpt
    nwell keep-out: 36 zones, 117 cells moved out
    eco: 90309 cells kept in place, 734 nets changed
    [INFO DRT-0199]   Number of violations = 6457.    (first pass)
    [INFO DRT-0199]   Number of violations = 274.     (eighth pass)

The route stalled. Of the 303 violations of its fifth pass, 220 were on TopMetal1, and 253 lay between x 1500 and
1700 um and y 1100 and 1400 um, over accumulator bank 3 and just below it, between accumulator read and write nets and
the repeaters of the read nets. Over an
SRAM TopMetal1 is the only upright layer, and its 1.64 um wires at 1.64 um spacing fill only two of every three
2.28 um tracks.

- eco-5b raised the TopMetal1 adjustment of the incremental global route from 0.35 to 0.5. The detailed route gave
  the same counts pass by pass (6457, 929, 850, 335, 329, 303), so the guides were not the cause.
- eco-5c also routed again every net with pins below and above a macro inside its width (785 nets, 1518 in all), so
  that the nets that kept their wires would not hold the tracks. It stalled higher, at 424 after eight passes, 378
  of them on TopMetal1 over the same 200 um of bank 3.

All three were stopped. The electrical repair is what sends the extra nets across bank 3, so the next try left it out
(ECO_ELECTRICAL=0, eco-5d), and the crossing-net reroute was taken out again.

eco-5d
------

The third round again, without the electrical repair (``ECO_ELECTRICAL=0``) and without the crossing-net reroute.
The setup repair on the new estimates, the clock pin buffers, the 24 diodes and the NWell keep-out stayed::

    [INFO RSZ-0094] Found 59 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 6 buffers.
    [INFO RSZ-0051] Resized 11 instances: 11 up, 0 up match, 0 down, 0 VT
    repaired: slow setup 0.104 hold 0.101 ns
    eco: 90338 cells kept in place, 285 nets changed

The detailed route went 2255, 517, 535, 329, 323, 293, 245, 226, 219 and 217 over ten passes and was stopped. Of the
293 violations of the fifth pass, 225 were on TopMetal1, and 213 lay between x 1500 and 1700 um and y 1200 and
1400 um, over accumulator bank 3. They were now on accumulator read nets that the setup repair buffered
(accumulator_read_data[140], [178] and [107]) and on the long nets that took a diode. eco-4 changed 88 nets and
finished; with 285 the router stalls in the same place.

Our reading is that TopMetal1 over that part of bank 3 is full. The bank mux and adders of the accumulator were
placed below the lower bank row, not in the channel beside the read registers, so every read bit and every sum
crosses bank 2 or bank 3 on TopMetal1, and the ECO cannot reroute more than a few of them. This needs a new
placement, with the accumulator datapath held in the channel between the bank rows (and the NWell keep-out from the
start), rather than another ECO round. eco-4 stays the routed database of record, and the flow is back to two ECO
rounds. The round script keeps what the third round added (estimates for the changed nets, the clock pin buffers,
the drivers' buffers, the diodes before the route and the keep-out); the switch for the electrical repair and the
named-net reroute, which only the third round used, are gone again. Neither round has run with this script: a clean
rebuild would be its first run.

route-12 and route-13: the fenced floorplan
-------------------------------------------

route-12 is the global route of place-9 and cts-5, with the accumulator datapath fenced into its channel, and
route-13 its detailed route, run by hand with the stage scripts of commit 02c58c4 (10 threads). Global routing had no
overflow, as route-10 had on the floorplan before::

    Total          3222922        929532           28.84%             0 /  0 /  0
    global route: slow setup -0.657 hold -0.458 ns
    setup repaired: slow setup -0.569 hold -0.458 ns
    hold repaired: slow setup -0.569 hold 0.060 ns
    global route final: fast setup 2.924 hold -0.036 ns

Setup is not met at global route, so detailed routing started against the flow's rule, to learn whether the new
floorplan routes and what sign-off reads on it. The worst path is in the derotator's last stage (runs/placement.rst,
cts-5 and cts-6)::

    0th optimization iteration  36048      1st  10194      2nd  8369      3rd  61      6th stubborn tiles  0
    antennas: 69 nets over the ratio after routing round 1
    antennas: 5 nets over the ratio after routing round 2
    antennas: 0 nets over the ratio at the end of the stage

It took 77 minutes with both antenna rounds, ended with no routing violation and no net over the antenna ratio,
and its fill left no cell in the NWell keep-out (``fill: 0 fill cells removed from the NWell keep-out``). The ECO
rounds were not run on it in this pass; sign-off read the route directly (signoff-6).

.. list-table:: Routing by floorplan
   :header-rows: 1

   * - Figure
     - route-10, route-11 (before the fence)
     - route-12, route-13 (fence)
   * - Global route overflow
     - 0
     - 0
   * - Slow setup at global route after repair (ns)
     - -0.010
     - -0.569
   * - Fast hold at global route after repair (ns)
     - -0.039
     - -0.036
   * - First detailed pass violations
     - 34,724
     - 36,048
   * - Violations at the end
     - 0
     - 0
   * - Antenna nets at the end
     - 0
     - 0

eco-6: one ECO round on route-13
--------------------------------

eco-6 ran the extraction and the first ECO round (scripts of commit 7b216c8, 8 threads, 31 minutes) on route-13 in
its own build folder, as a trial of the round on the fenced layout before the clean rebuild reached it. The repair
read the routed wires as sign-off does (``routed: slow setup -1.286``, the figure of signoff-6), and its electrical
repair took most of the setup miss with it::

    [INFO RSZ-0038] Inserted 287 buffers in 384 nets.
    electrical: 48 drivers buffered, 0 nets still over a limit
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.672 |      -37.1 |       -9.9 |     78
    final |       0 |      30 |        6 |      0 |    13 |    +0.0% |   -0.162 |      -33.9 |       -0.3 |      2
    repaired: slow setup -0.162 hold 0.025 ns
    eco: 93573 cells kept in place, 932 nets changed
    [INFO DRT-0199]   Number of violations = 0.
    antennas: 87 nets over the ratio at the end of the stage

The route of the 932 changed nets converged, but 87 of them ended over the antenna ratio, and the round had no
antenna repair after its route. The ECO now runs the detailed routing stage's two antenna rounds after its route.
openroad also returned exit status 1 after ``write_db`` had written the round's database, with no error in its log;
the trial sent its standard output nowhere, so the message was lost. Its macro clock section found the pilot banks
at 1.072 ns and accumulator banks 0 and 1 at 1.016 to 1.030 ns, over the band, and could only shorten a lead.

A trial of the new macro clock section alone on the same wires (clock-7, 2 threads, 14 minutes) put three stages
ahead of each long leaf, one per pass with the wires read again after each:

.. list-table::
   :header-rows: 1

   * - Bank
     - Slow lead before (ns)
     - Slow lead after (ns)
     - Fast lead after (ns)
   * - Accumulator 0, 1
     - 1.030, 1.016
     - 0.804, 0.804
     - 0.356, 0.356
   * - Accumulator 2, 3
     - 0.705, 0.693
     - 0.705, 0.693
     - 0.291, 0.280
   * - Residual 0 to 3
     - 0.810 to 0.812
     - 0.810 to 0.812
     - 0.370 to 0.371
   * - Pilot 0, 1
     - 1.072, 1.073
     - 0.788, 0.789
     - 0.349, 0.349

Accumulator bank 3 stays 7 ps short of 0.70 ns, since no repeater near its leaf can go. A first version that sized
the branch stages from a fixed 0.09 ns per stage put the residual banks at 0.662 ns, since a stage on the routed
wires is 0.11 to 0.15 ns, and was replaced by the measured passes.

rec-1: the first clean rebuild
------------------------------

rec-1 was ``make signoff`` on a fresh clone of commit 7b216c8, the first run of the flow's placement, repair and macro
clock changes since route-13 (the copy registers carried to their logic, the rebuffer rows taken out before the
second repair, the macro clock leaves outside each pin edge). While it ran, the clone was fast-forwarded to commits
that changed only the bench, the documents and the ECO script, none of them an input of a stage it had reached.
Synthesis to global routing took 42 minutes at 6 threads, and setup was met at global route for the first time on the
fenced floorplan::

    legalized: slow setup -0.422 hold 0.044 ns
    repaired again: slow setup -0.074 hold 0.044 ns
    global route: slow setup -0.450 hold -0.258 ns
    setup repaired: slow setup 0.082 hold -0.297 ns
    global route final: slow setup 0.082 hold 0.033 ns
    global route final: fast setup 3.275 hold -0.025 ns

The macro clock stage put the leads at 0.859 to 0.968 ns at the slow corner and 0.353 to 0.438 ns at the fast one on
the placement estimate. Detailed routing converged to 0 violations in 40 minutes at 14 threads, and then stopped in
its first antenna round::

    antennas: 85 nets over the ratio after routing round 1
    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  ANTENNA_115
    [ERROR DPL-0036] Detailed placement failed.

The diode belonged to a net in the accumulator channel. The channel is an exclusive region that admits only the
datapath's group, and the banks above and below it leave the repair's legalizer no row within its reach, so a diode
beside a channel cell had nowhere to go. route-13 had only met diodes outside the channel. The antenna round now opens
the channel to other cells while the diodes go in, adds those that land in it to the group and closes it again. The
kit's router also warns that a repair on detailed routes should take one iteration, so the round takes one.

The accumulator's legs on rec-1's databases, from flow/datapath_report.tcl (worst path per leg at the slow corner;
wire is the half-perimeter of each net on the path, summed; clocks are ideal before the tree):

.. list-table::
   :header-rows: 1

   * - Leg
     - Global placement (ns, um)
     - Detailed placement (ns, um)
     - Global route, after repair (ns, um)
   * - Read to add to write
     - 0.262, 1,852
     - 0.124, 2,041
     - 0.500, 5,290
   * - Read to copy
     - -1.320, 3,606
     - 0.107, 2,912
     - 0.295, 5,212
   * - Copy to residual banks
     - 5.810, 1,884
     - 3.950, 3,411
     - 5.594, 6,738

At global placement the copy registers still stand where the timing-driven placement left them; detailed placement
moves each to the first logic that drives it, which takes the read-to-copy leg from -1.320 to 0.107 ns, and the copy
data's longer wire to the residual banks then falls in a leg with over 3.9 ns of slack.

eco-7: the ECO round with its antenna rounds
--------------------------------------------

eco-7 repeated eco-6's round on route-13 with the scripts of commit 022ca51 (8 threads, 37 minutes): the macro clock
stages of clock-7, then the antenna rounds after the route, with the channel opened to the diodes. The repair
and the route came out as in eco-6 (``repaired: slow setup -0.162``, 946 nets changed, 0 routing violations), and
the first antenna round stopped on the legalizer's region check::

    antennas: 96 nets over the ratio after routing round 1
    [WARNING DPL-0008] Region placement check failed (40).
    [ERROR DPL-0033] detailed placement checks failed.

The 40 cells were diodes and wire repair buffers that the open channel had let the legalizer put across its edge,
half in and half out, so that neither the group's nor the other cells' rule held once the channel was closed. The
round now adds every cell that touches the channel to its group and legalizes again after closing it. A trial of
that step alone on eco-6's database, which has 87 nets over the ratio, inserted 177 diodes, joined 51 cells on the
edge and 33 inside, and left a legal placement. The full round has not run again on route-13. Its standard output
was kept this time, and its exit status 1 came with that error, so eco-6's silent exit status 1 remains unexplained.

rec-2: the clean rebuild of record
----------------------------------

rec-2 is ``make signoff`` on a fresh clone of commit 022ca51, started at 08:48. Its stages through global routing
wrote logs identical to rec-1's line for line, apart from times and thread counts, so the stages repeat exactly at
their pinned thread counts. Its detailed routing stopped twice in the first antenna round, and each time the clone was
fast-forwarded to the fix and ``make signoff`` started again in it. Make then redid only detailed routing and what
follows, since the fixes change flow/routing.tcl and flow/detail_route.tcl, which only those stages read, and every
earlier stage's inputs hash as before. This is the same result as a clean run of the last commit, because the stages
before it are exact repeats.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Stopped on
     - Cause and fix
   * - 1
     - 022ca51 (fast-forwarded to f806fba before detailed routing)
     - stopped by its process group at 09:33, during detailed routing
     - eco-7 had shown that the antenna round with the channel opened would fail the region check; the fix was to
       join the channel's edge cells to its group
   * - 2
     - f806fba
     - ``[ERROR DPL-0036] Detailed placement failed`` on ANTENNA_115, as in rec-1, after 37 minutes
     - the router's antenna repair could not place the diode even with the channel open; the antenna rounds now put
       their own diodes at the sink cells and join the channel's group before legalizing
   * - 3
     - 278eb1c
     - ``[ERROR DRT-0206] checkConnectivity error``, 8 nets with one pin not visited, after 44 minutes
     - the legalizer had moved cells beside the new diodes (place31322 and others) off their global routes; the
       rounds now take the wires off every net whose pins moved and route them again incrementally, as the ECO
       does, and a stage whose antenna rounds stop keeps the route it wrote before them
   * - 4
     - 48c4beb
     - ran on (see below)
     -

The fourth attempt's detailed routing took 70 minutes at 14 threads. The main route converged as in rec-1 (35,904
violations in the first pass, 0 after the sixth), and the two antenna rounds then ran as planned::

    antennas: 85 nets over the ratio after routing round 1
    antenna diodes: 89 sink pins from 5_2_antennas_1.rpt
    accumulator channel: 11 cells on its edge joined
    antennas: 123 nets changed by the diodes
    antennas: 4 nets over the ratio after routing round 2
    antennas: 3 nets over the ratio at the end of the stage

Each round's reroute converged to 0 violations (2,791 and 193 in its first pass). Three nets stay over the ratio at
the end of the stage, so the "no stage ends with a net over the ratio" rule is not met here; the ECO round gives their
sink pins diodes before its route. The extraction read setup at -0.531 ns and hold at -0.021 ns (slow) and -0.051 ns
(fast) on the routed wires, against +0.082 ns and -0.025 ns at global route.

The ECO round (5_3, 70 minutes at 11 threads) read the extraction as sign-off does and repaired on it:

.. list-table::
   :header-rows: 1

   * - Step
     - Slow setup (ns)
     - Hold (ns)
     - Notes
   * - Routed, extracted
     - -0.531
     - -0.021 slow, -0.051 fast
     -
   * - Macro clock leads
     -
     -
     - accumulator banks 1.058 to 1.059 ns and pilot banks 1.074 ns got three and two stages ahead of their leaves;
       branch means then 0.842, 0.795 and 0.791 ns
   * - Electrical repair
     -
     -
     - 224 slew and 178 capacitance pins, 252 buffers in 366 nets, 45 drivers buffered, 4 clock pins buffered
   * - Setup and hold repair (estimates on changed nets)
     - +0.101
     - +0.105 slow, +0.021 fast
     - 14 resized, 7 buffers, 16 hold buffers
   * - Route of 868 changed nets
     -
     -
     - 9,376 violations in the first pass, 0 after the fifth
   * - Antenna rounds
     -
     -
     - 86 nets, 101 diodes, 166 nets rerouted; 20 nets, 21 diodes, 29 nets rerouted; 4 nets left

The final stage then wrote a netlist that no Verilog reader takes, since the antenna rounds name their diodes after
the stage (``sg13g2_antennanp 5_2_diode_1_0``), and signoff-7's netlist checks ended in error (runs/signoff.rst).
flow/final.tcl now gives such cells a prefix before the views are written (commit 4c21557), and rec-3 redid the final
stage and the hand-off views on a copy of rec-2's build with that change.

probe-9: what set signoff-8's misses
------------------------------------

probe-9 read rec-3's stage databases, the routed DEF and signoff-8's parasitics with short OpenROAD sessions of one
thread each. It found three causes, each fixed in the flow for rec-4.

**Scan hops.** The worst setup path started at ``copy_round_shift[12]``, whose output net carried 3,965 um of wire
(1,911 on Metal5, 1,185 on Metal3, 703 on Metal4) and 741 fF, with a slew of 2.29 ns. Its far load was the scan input
of ``copy_data[75]``, the next flop of its chain. The stitch had put the two side by side at (1527, 1415) and
(1520, 1413) um, and detailed placement then moved ``copy_data[75]`` to (644, 1421) um beside its rounding gate. The
chains of the routed design held 40 hops over 600 um and 36 of 300 to 600 um, against 6 and 9 right after the stitch
(those are the scan-in wires from the south edge). 29 of the long hops start at copy registers and 10 at accumulator
read registers, so the hops loaded the datapath's own start points::

    hops: <100 11693 100-300 92 300-600 9 >600 6          (3_2_stitch)
    hops: <100 11620 100-300 104 >600 40 300-600 36       (5_2_route)

The copy registers now move before the stitch (flow/scan_stitch.tcl), so that the chains follow their final places.

**BIST inputs of the accumulator banks.** The 45 slew misses at the slow corner were on the accumulator banks'
A_BIST_DIN, A_BIST_BM and A_BIST_ADDR pins. The worst, bank 2's A_BIST_DIN[35], hangs on a net of 2,213 um (1,097 on
Metal5, 548 on Metal4, 498 on Metal3) from a buffer south of the lower bank row, with 381 fF and 1.78 kOhm of wire
resistance, and none of it on TopMetal1: the wire goes round the bank to reach the pins, which face the channel.
Global placement now puts a buffer beside each of the 564 BIST input pins of the four banks, inside the channel's
fence, so that the long wire ends on a buffer input (limit 2.5 ns) and each bank pin sees a few micrometres of wire.

**A clock branch rerouted by the ECO.** The next setup miss, ``bist_read_data[96]`` to ``write_data[63]`` at
-0.322 ns, read +0.113 ns on the ECO's own input (the routed database with its extraction). Its launch clock rose from
2.847 ns to 3.178 ns between the two. The leaf buffer ``clkbuf_leaf_417`` hangs on the repeater net ``net36366``,
which runs from south of bank 3 round the bank into the channel, and the ECO's clock slew step had put a buffer ahead
of ``copy_round_shift[14]``, a register on that same branch net. The changed net was routed anew, its capacitance
rose from 0.337 to 0.477 pF, and the leaf's delay from 0.384 to 0.714 ns::

    before the ECO  wire36366/X  0.337 pF  clkbuf_leaf_417_core_clk_regs/X  0.384  2.846
    signoff-8       wire36366/X  0.477 pF  clkbuf_leaf_417_core_clk_regs/X  0.714  3.177

The clock tree stage now gives every register that hangs on a branch net across a macro a leaf buffer of its own
(seven nets in rec-3's tree), so that the ECO has no branch net to buffer. The same detours are also where signoff-8's
hold miss came from: ``copy_round_shift[15]`` is clocked through ``net36366`` too, and its capture clock at the fast
corner arrives 0.48 ns after the branch. The ECO's hold margin is now 0.05 ns against 0.02.

What was not changed: the clock branch nets that cross the lower bank row still detour round the banks rather than
cross them on TopMetal1, and clock skew at the slow corner stays near 1 ns over all registers (clock-8). Neither the
router's layer choice nor the tree's topology was changed in this pass.

rec-4: the clean rebuild with probe-9's fixes
---------------------------------------------

rec-4 is ``make signoff`` on a fresh clone of main at f7bb50a, started at 15:16 with the pinned thread counts, in a
build folder that started empty. Its first attempt stopped in detailed placement on a BIST input buffer beyond the
channel fence's east end (``[ERROR DPL-0017] cannot place instance bist_input_buffer_33422``). The buffers are now
kept inside the fence, and the clock tree stage also gained the leaf buffers for registers on branch nets (probe-9).
The clone was fast-forwarded to 2a2e5e8 and make started again at 15:35: it redid global placement and everything
after it, and took synthesis, floorplan, macros, scan insertion and the grid from the first attempt, whose inputs
hash as before.

.. list-table:: rec-4 stage times (6 threads; detailed routing 14, ECO 11)
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis, floorplan, macros, scan, grid
     - 3.4
   * - Global placement, stitch, detailed placement
     - 15.4
   * - Clock trees, macro clock, repair
     - 12.0
   * - Global route with repair
     - 9.3
   * - Detailed route with two antenna rounds
     - 70.8
   * - Extraction and one ECO round with three antenna rounds
     - 66.4
   * - Final views and GDS
     - 1.8
   * - Hand-off views, sign-off run (signoff-9), own checks
     - about 12, 40 and 35

The new steps did what they were written for::

    bist inputs: 564 pins of the accumulator banks buffered in the channel
    copy registers: 128 moved beside their rounding logic
    clock leaves: 10 branch nets gave their registers across a macro a leaf buffer

Global routing had no overflow, and the repairs on the global routes read, at the slow corner, +0.104 ns of setup
(rec-2: +0.082 ns) and 0.043 ns of hold; the fast corner read -0.086 ns of hold after the antenna repair's last
legalization. Detailed routing converged from 34,826 violations to 0, and its two antenna rounds took 69 nets to 13
and then 5. The extraction read -0.429 ns of setup and -0.117 / -0.081 ns of hold (slow / fast); the worst path ran
from ``bist_read_data[224]`` through the buffer ``place32511`` (sg13g2_buf_1, 261 fF, 1.64 ns of slew) and the
copy rounding to ``copy_data[126]``.

.. list-table:: rec-4 ECO round 5_3
   :header-rows: 1

   * - Step
     - Slow setup (ns)
     - Hold (ns)
     - Notes
   * - Routed, extracted
     - -0.429
     - -0.117 slow, -0.081 fast
     -
   * - Macro clock leads
     -
     -
     - one stage ahead of the accumulator and pilot leaves in each of three passes; branch means then 0.834,
       0.849 and 0.853 ns
   * - Electrical repair
     -
     -
     - 130 slew and 189 capacitance pins, 220 buffers in 277 nets, 46 resized, 11 drivers buffered; no register
       clock pin needed a buffer
   * - Setup and hold repair (estimates on changed nets)
     - +0.109
     - +0.078 slow, +0.050 fast
     - 2 buffers, 9 resized, 97 hold buffers
   * - Route of 846 changed nets
     -
     -
     - 7,372 violations in the first pass, 0 after the fifth
   * - Antenna rounds
     -
     -
     - 46 nets, 60 diodes; 7 nets, 8 diodes; 0 nets at the end of the stage

The final stage renamed no cell (the diodes now carry a prefix). rec-4 has 89,091 cells placed and 94,163 routed,
328 of them antenna diodes, without fill. Its sign-off run is signoff-9 (runs/signoff.rst).

rec-5: the second ECO round
---------------------------

rec-5 is ``make signoff`` at commit 8bd0d70, which adds the second ECO round to the flow, in a fresh clone that holds
a copy of rec-4's build folder. Make took every stage through the first ECO round from rec-4, since their inputs hash
as before, and ran the second round's extraction and ECO, the final views, the GDS and the hand-off views; a clean
rebuild of 8bd0d70 gives the same result, because the stages repeat exactly at their pinned thread counts.

The second round's extraction read exactly what signoff-9 had read on the first round's wires, -0.159 ns of setup at
the slow corner and -0.012 ns of hold at the fast corner, so its parasitics agree with sign-off's.

.. list-table:: rec-5 ECO round 5_4 (33 minutes at 11 threads)
   :header-rows: 1

   * - Step
     - Slow setup (ns)
     - Hold (ns)
     - Notes
   * - Routed, extracted
     - -0.159
     - +0.006 slow, -0.012 fast
     -
   * - Macro clock leads
     -
     -
     - branch means 0.815, 0.855 and 0.844 ns; no stage added or taken out
   * - Electrical repair
     -
     -
     - 27 slew and 46 capacitance pins, 21 buffers in 69 nets, 3 resized, 3 drivers buffered
   * - Setup and hold repair
     - +0.113
     - +0.136 slow, +0.050 fast
     - 3 resized, 6 hold buffers
   * - Route of 77 changed nets
     -
     -
     - 783 violations in the first pass, 0 at the end
   * - Antenna rounds
     -
     -
     - 3 nets, 5 diodes; 0 nets at the end of the stage
