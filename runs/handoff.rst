Hand-off views
==============

The hand-off views of sfn_echo are written from the routed database of record, eco-4 (build/sfn_echo/6_final.odb,
signed off as signoff-5 with SIGNOFF OPEN). ``make handoff`` writes them to build/sfn_echo/handoff, and ``make
handoff-views`` copies the abstract and the two timing models from there into views/, which is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written
   * - Routed database and GDS
     - sfn_echo.odb, sfn_echo.gds
     - copies of 6_final.odb and 6_final.gds
   * - Parasitics
     - sfn_echo_slow.spef, sfn_echo_fast.spef
     - the nominal extraction with its capacitance unit scaled by 1.12 (slow) and 0.88 (fast), as sign-off scales it
   * - Timing models
     - sfn_echo_slow.lib, sfn_echo_fast.lib
     - one session a corner, func mode
   * - Abstract
     - sfn_echo.lef
     - write_abstract_lef -bloat_occupied_layers
   * - Netlist
     - sfn_echo.v
     - write_verilog
   * - Constraints
     - sfn_echo_func.sdc, sfn_echo_shift.sdc
     - constraints/func.sdc (with sfn_echo.sdc) and constraints/shift.sdc as the flow reads them, on the SPEF of both
       corners

handoff-1 ran ``make handoff NUM_CORES=2`` in 576 s, in six OpenROAD sessions: for each corner the SPEF with the input
slews, then its timing model, then the constraints of each mode. A second run (``make handoff-views NUM_CORES=2``,
649 s) wrote byte-identical LEF, Liberty and SDC files.

Timing models
-------------

The earlier script read the SDC as it stands, so write_timing_model kept the sg13g2_buf_2 driving cell on every input.
We checked what the tool does with it on a one-flop test block. A buf_2 on the clock port moved every arc by 78 ps
(clock tree path 0.091 to 0.169 ns, clock to output +79 ps, setup -78 ps, hold +78 ps), a buf_2 on the data input
moved setup and hold by 19 ps, and the SDC's derates changed nothing, since write_timing_model sets them aside. The
chip then times its own driver against the model's pin capacitance (72 fF on core_clk at the slow corner), so the
driver counted twice. Read back at the top, the earlier slow model put core_clk 168 ps late and gave bist_din[0] a
setup 159 ps too small.

Leaving the driving cells out is not enough, because the clock buffer beside each clock pin then sees a sharp edge.
Without them the core_clk earliest latency read back 112 ps early. The first session of each corner therefore times
the block with the SDC as it stands and writes the slew of the driver at every input (core_clk 0.237 ns rising at the
slow corner), and the model session reads those slews with set_input_transition in place of the driving cells.

The output loads are left out of the model session too. With the SPEF read before the SDC, the reduced parasitics
keep each output's set_load after write_timing_model has set the port loads aside, and its load tables then added
the load a second time (irq read back 93 ps late). The earlier script did not show it only because it read the SDC
before it extracted.

The other changes:

- The SDC of both modes is written; the earlier script wrote func only.
- The port budgets' reference registers are chosen on the extracted wires of both corners. The earlier script chose
  them at the slow corner on timing without wires, since it read the SDC before the SPEF, and all three differ now
  (hclk from u_ahb.ahb_hrdata[27] instead of [10], for example).
- The SDC no longer carries ``set_clock_latency -source 0``, which the script set with no source latency to remove.
- Each model has a library name of its own (sfn_echo_slow, sfn_echo_fast); both were sfn_echo.
- The released files begin with a comment that names ``make handoff``.

.. list-table:: Read back at the top, slow corner, ns
   :header-rows: 1

   * - Figure
     - Block, derates off
     - Earlier model (SDC drivers)
     - No drivers, no slews
     - Slews, loads counted twice
     - handoff-1
   * - core_clk latency, earliest
     - 1.303
     - 1.471
     - 1.191
     - 1.305
     - 1.305
   * - bist_din[0], setup
     - -1.025
     - -1.184
     - -0.929
     - -1.027
     - -1.027
   * - irq, clock to output, late
     - 1.261
     - 1.305
     - 1.311
     - 1.354
     - 1.262
   * - bist_dout[0], clock to output, late
     - 2.725
     - 2.891
     - 2.658
     - 2.772
     - 2.726

Released views
--------------

views/ holds sfn_echo.lef (66 kB), sfn_echo_slow.lib and sfn_echo_fast.lib (263 kB each), from handoff-1. Sign-off's
rebuilt check compares them with the files in build/sfn_echo/handoff, so ``make handoff`` must have run on the same
routed database before a sign-off run. On handoff-1::

    $ signoff run signoff/sfn_echo.toml --only rebuilt -v -j 2 --out build/signoff/rebuilt
    PASS  rebuilt      3 of 3 items passed, 0 s
            pass views/sfn_echo.lef: equals build/sfn_echo/handoff/sfn_echo.lef
            pass views/sfn_echo_fast.lib: 0 entries differ from build/sfn_echo/handoff/sfn_echo_fast.lib
            pass views/sfn_echo_slow.lib: 0 entries differ from build/sfn_echo/handoff/sfn_echo_slow.lib

After a new routed database, ``make handoff-views`` rebuilds every view and replaces the three released files, which
are then committed with the run that made them.

Read-back at the top
--------------------

readback-1 read the released views into an integrator's top (tests/integration), which places u_echo once and gives
it the interface budgets: pilot stream 14.6 ns on fe_clk at 32.552 ns, AHB and irq 10 ns on hclk at 20 ns, memory
test 4.3 ns on core_clk at 8.680 ns, every input driven by sg13g2_buf_2, and 10 fF on pilot_ready and bist_dout, 20 fF
on the AHB outputs and irq. The block's own timing came from 6_final.odb with the hand-off SPEF of the corner and the
func constraints, one corner a session. From the checkout::

    SFN_ROOT=$PWD FLOW_HOME=/opt/orfs/flow VIEWS=views \
      openroad -no_init -threads 2 -exit tests/integration/top_openroad.tcl
    SFN_ROOT=$PWD FLOW_HOME=/opt/orfs/flow VIEWS=views CORNER=slow sta -no_init -exit tests/integration/top_sta.tcl
    SFN_ROOT=$PWD SFN_BUILD=$PWD/build/sfn_echo FLOW_HOME=/opt/orfs/flow CORNER=slow \
      openroad -no_init -threads 2 -exit tests/integration/block.tcl

and the same with CORNER=fast. OpenROAD read the abstract and both models with no warning, placed the top and passed
check_placement, and timed it at both corners::

    [INFO ODB-0227] LEF file: views/sfn_echo.lef, created 1 library cells
    [INFO PPL-0002] Number of I/O             373
    u_echo: sfn_echo, 2477.76 x 1772.82 um, 375 pins, placed at 100320 98280

OpenSTA read each model with no message. Its check_setup lists 13 inputs and 8 outputs without a budget: the resets,
test_mode, scan_en and the scan ports, which the top leaves out. The block sessions took 90 s (slow) and 79 s (fast).

Each figure counts from the inputs of the sg13g2_buf_2 drivers, where the budgets start, and leaves the budget out. A
setup or hold figure is the requirement at the input against the clock edge at the clock driver's input, the worst
over the registers that the input reaches. Clock to output counts from that edge, and the latency is the earliest and
latest arrival at the block's registers and SRAM clock pins. At the top the drivers are the top's, loaded by the
model's pin capacitances; in the block they are the SDC's. The model is written without derates, so the block is shown
without and with the SDC's 5% derates. The model's own arcs are the top's figures less the drivers' delays; for
pilot_data[0] at the slow corner the Liberty gives a setup of 1.637 ns and a hold of 0.498 ns.

.. list-table:: eco-4, readback-1, ns
   :header-rows: 1

   * - Port, figure
     - Slow, model at the top
     - Slow, block
     - Slow, block with derates
     - Fast, model at the top
     - Fast, block
     - Fast, block with derates
   * - pilot_valid, setup
     - 5.306
     - 5.307
     - 5.669
     - 1.880
     - 1.881
     - 2.011
   * - pilot_valid, hold
     - 0.417
     - 0.416
     - 0.502
     - 0.238
     - 0.237
     - 0.274
   * - pilot_data[0], setup
     - 1.608
     - 1.608
     - 1.772
     - 0.515
     - 0.516
     - 0.578
   * - pilot_data[0], hold
     - 0.527
     - 0.527
     - 0.606
     - 0.280
     - 0.279
     - 0.314
   * - ahb_haddr[2], setup
     - 5.430
     - 5.431
     - 5.751
     - 1.852
     - 1.853
     - 1.968
   * - ahb_haddr[2], hold
     - -0.731
     - -0.732
     - -0.639
     - -0.197
     - -0.198
     - -0.162
   * - ahb_hwdata[0], setup
     - 1.348
     - 1.350
     - 1.470
     - 0.427
     - 0.428
     - 0.473
   * - ahb_hwdata[0], hold
     - -0.581
     - -0.582
     - -0.497
     - -0.143
     - -0.144
     - -0.111
   * - bist_addr[0], setup
     - -1.049
     - -1.047
     - -0.904
     - -0.503
     - -0.501
     - -0.439
   * - bist_addr[0], hold
     - 1.173
     - 1.172
     - 1.314
     - 0.539
     - 0.538
     - 0.600
   * - bist_din[0], setup
     - -1.027
     - -1.025
     - -0.880
     - -0.498
     - -0.496
     - -0.434
   * - bist_din[0], hold
     - 1.149
     - 1.148
     - 1.291
     - 0.535
     - 0.533
     - 0.596
   * - pilot_ready, clock to output, late
     - 3.732
     - 3.731
     - 3.918
     - 1.410
     - 1.409
     - 1.480
   * - pilot_ready, clock to output, early
     - 3.410
     - 2.973
     - 2.825
     - 1.319
     - 1.135
     - 1.079
   * - ahb_hrdata[0], clock to output, late
     - 1.686
     - 1.685
     - 1.769
     - 0.677
     - 0.676
     - 0.710
   * - ahb_hrdata[0], clock to output, early
     - 1.619
     - 1.618
     - 1.538
     - 0.653
     - 0.652
     - 0.620
   * - irq, clock to output, late
     - 1.262
     - 1.261
     - 1.324
     - 0.527
     - 0.526
     - 0.552
   * - irq, clock to output, early
     - 1.250
     - 1.249
     - 1.187
     - 0.523
     - 0.522
     - 0.496
   * - bist_dout[0], clock to output, late
     - 2.726
     - 2.725
     - 2.861
     - 1.190
     - 1.189
     - 1.248
   * - bist_dout[0], clock to output, early
     - 2.718
     - 2.717
     - 2.581
     - 1.188
     - 1.187
     - 1.127
   * - core_clk, clock latency, earliest
     - 1.305
     - 1.303
     - 1.238
     - 0.551
     - 0.549
     - 0.522
   * - core_clk, clock latency, latest
     - 2.577
     - 2.576
     - 2.704
     - 1.149
     - 1.147
     - 1.205
   * - fe_clk, clock latency, earliest
     - 0.962
     - 0.961
     - 0.913
     - 0.400
     - 0.399
     - 0.379
   * - fe_clk, clock latency, latest
     - 1.186
     - 1.185
     - 1.244
     - 0.541
     - 0.541
     - 0.568
   * - hclk, clock latency, earliest
     - 0.661
     - 0.660
     - 0.627
     - 0.278
     - 0.277
     - 0.263
   * - hclk, clock latency, latest
     - 0.711
     - 0.710
     - 0.745
     - 0.325
     - 0.323
     - 0.340

Every setup, hold, late clock-to-output and latency figure of the model agrees with the block's own to 2 ps at both
corners. Three things are left to the chip:

- The model has one clock-to-output arc for each clock edge, made from the late paths. pilot_ready has a shorter path
  as well, and its early clock to output reads 437 ps (slow) and 184 ps (fast) later at the top than in the block, so
  a chip hold check on pilot_ready against the model is optimistic by that much. The other sampled outputs have one
  path each.
- The model carries none of the block's derates. With them the block's setup figures grow by up to 0.36 ns (pilot_valid,
  slow) and the core_clk latest latency by 0.128 ns, so the chip must derate the model's arcs itself.
- The budgets count from the mean clock arrival at the block's port registers (integration notes, Port timing). On
  the hand-off SPEF at the slow corner that is 2.189 ns for core_clk, 1.043 ns for fe_clk and 0.685 ns for hclk. The
  top here counts them from the clock at the block's pin, and so shows hold misses that the block does not have
  (pilot_data[0] with its minimum delay of 0: -0.527 ns at the slow corner).

readback-2
----------

readback-2 repeated readback-1 on rec-4's views, built by make handoff in rec-4 and committed in views/, with the
same scripts and top (the VIEWS folder was rec-4's hand-off folder, whose three released files equal views/). The
block's own timing came from rec-4's 6_final.odb with its hand-off SPEF, one corner a session (85 s slow, 98 s fast).
OpenROAD read the abstract and both models with no warning or error and placed the top; OpenSTA read each model with
no message, and listed the same 13 inputs and 8 outputs without a budget as before::

    [INFO ODB-0227] LEF file: build/sfn_echo/handoff/sfn_echo.lef, created 1 library cells
    [INFO PPL-0002] Number of I/O             373
    u_echo: sfn_echo, 2477.76 x 1772.82 um, 375 pins, placed at 100320 98280

.. list-table:: rec-4, readback-2, ns
   :header-rows: 1

   * - Port, figure
     - Slow, model at the top
     - Slow, block
     - Slow, block with derates
     - Fast, model at the top
     - Fast, block
     - Fast, block with derates
   * - pilot_valid, setup
     - 5.653
     - 5.654
     - 6.034
     - 1.998
     - 1.999
     - 2.143
   * - pilot_valid, hold
     - 0.329
     - 0.328
     - 0.409
     - 0.191
     - 0.191
     - 0.226
   * - pilot_data[0], setup
     - 1.797
     - 1.797
     - 1.974
     - 0.629
     - 0.629
     - 0.700
   * - pilot_data[0], hold
     - -0.063
     - -0.064
     - 0.035
     - 0.010
     - 0.009
     - 0.052
   * - ahb_haddr[2], setup
     - 4.307
     - 4.308
     - 4.573
     - 1.504
     - 1.505
     - 1.604
   * - ahb_haddr[2], hold
     - -0.481
     - -0.482
     - -0.400
     - -0.127
     - -0.127
     - -0.094
   * - ahb_hwdata[0], setup
     - 1.203
     - 1.204
     - 1.318
     - 0.373
     - 0.374
     - 0.418
   * - ahb_hwdata[0], hold
     - -0.522
     - -0.523
     - -0.439
     - -0.121
     - -0.122
     - -0.089
   * - bist_addr[0], setup
     - -1.085
     - -1.082
     - -0.936
     - -0.517
     - -0.514
     - -0.452
   * - bist_addr[0], hold
     - 1.211
     - 1.208
     - 1.352
     - 0.554
     - 0.551
     - 0.614
   * - bist_din[0], setup
     - -1.087
     - -1.084
     - -0.938
     - -0.519
     - -0.517
     - -0.454
   * - bist_din[0], hold
     - 1.210
     - 1.207
     - 1.352
     - 0.556
     - 0.553
     - 0.616
   * - pilot_ready, clock to output, late
     - 3.671
     - 3.671
     - 3.854
     - 1.406
     - 1.405
     - 1.476
   * - pilot_ready, clock to output, early
     - 3.462
     - 2.778
     - 2.639
     - 1.363
     - 1.089
     - 1.035
   * - ahb_hrdata[0], clock to output, late
     - 1.760
     - 1.759
     - 1.847
     - 0.707
     - 0.706
     - 0.742
   * - ahb_hrdata[0], clock to output, early
     - 1.680
     - 1.679
     - 1.595
     - 0.681
     - 0.680
     - 0.646
   * - irq, clock to output, late
     - 1.345
     - 1.344
     - 1.411
     - 0.570
     - 0.569
     - 0.598
   * - irq, clock to output, early
     - 1.325
     - 1.324
     - 1.258
     - 0.564
     - 0.563
     - 0.534
   * - bist_dout[0], clock to output, late
     - 3.095
     - 3.092
     - 3.246
     - 1.293
     - 1.291
     - 1.356
   * - bist_dout[0], clock to output, early
     - 3.036
     - 3.033
     - 2.882
     - 1.273
     - 1.271
     - 1.207
   * - core_clk, clock latency, earliest
     - 1.354
     - 1.351
     - 1.283
     - 0.582
     - 0.579
     - 0.550
   * - core_clk, clock latency, latest
     - 2.733
     - 2.730
     - 2.866
     - 1.222
     - 1.220
     - 1.281
   * - fe_clk, clock latency, earliest
     - 1.035
     - 1.034
     - 0.982
     - 0.445
     - 0.444
     - 0.422
   * - fe_clk, clock latency, latest
     - 1.201
     - 1.200
     - 1.260
     - 0.562
     - 0.561
     - 0.589
   * - hclk, clock latency, earliest
     - 0.699
     - 0.697
     - 0.662
     - 0.305
     - 0.304
     - 0.289
   * - hclk, clock latency, latest
     - 0.728
     - 0.727
     - 0.763
     - 0.326
     - 0.325
     - 0.341

Every setup, hold, late clock-to-output and latency figure of the model agrees with the block's own to 3 ps at both
corners. pilot_ready's early clock to output reads 684 ps (slow) and 274 ps (fast) later at the top than in the
block, for the reason given under readback-1, so a chip hold check on pilot_ready against the model stays optimistic
by that much. The model still carries none of the block's derates.

Own checks as faults
--------------------

Each input that a -bad target spoils is now a fault of the sign-off configuration. Its build plants the spoiled input
in the copy in place of the real one, and the plain check must then fail with the line that names the spoiled item.
The faults that need the routed design run only in a release run. The clock report's faults run at the slow corner
alone (``make clock-report-slow``), since the fast corner holds a listed miss. A clean copy is timed on the hand-off
SPEF, because with parasitics estimated from placement the residual banks' lead reads 0.985 to 0.987 ns, over the
0.9 ns band. A fault that changes the database removes that SPEF, which no longer fits it.

faults-1 ran every fault by hand in a scratch copy of the checkout and the build files that it needs: the fault's
build, then its command with NUM_CORES=2.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Line that failed
     - Time (s)
   * - xprop_state_reset
     - xprop
     - ``XPROP FAIL 468.720 ns (idle): unknown at core_clk sample: ahb_hreadyout=x``
     - 1
   * - xprop_irq_enable_reset
     - xprop
     - ``XPROP FAIL 16742.700 ns (register reads): read of 0x004 returned 0000000X``
     - 4
   * - withdrawn_unfiltered
     - withdrawn-check
     - ``FAIL withdrawn macro is not in the memory list``
     - 3
   * - floorplan_swapped_scan_inputs
     - floorplan-check-routed
     - ``FAIL scan chain 1: order differs from the plan at position 895 (1821 traced, 1844 planned)``
     - 34
   * - floorplan_scan_controls
     - floorplan-check-routed
     - ``FAIL scan enable: 1 SCE pins not from scan_en: 1 from test_mode``
     - 38
   * - floorplan_lowered_bank
     - floorplan-check-routed
     - ``FAIL accumulator top row on the top edge: not at the edge``
     - 39
   * - clock_report_unbuilt
     - clock-report-slow
     - ``FAIL core_clk tree: 11065 registers, 0 buffers, 0 to 0 buffers deep; 11065 without a buffer``
     - 15
   * - clock_report_late_macro
     - clock-report-slow
     - ``FAIL macro clock lead u_accumulator.g_bank\[0\].u_bank.u_macro: -0.345 ns``
     - 29
   * - targets_withdrawn_netlist
     - targets-check
     - ``FAIL withdrawn macro in the netlist: 1 instances and 1 mentions of RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - 15
   * - targets_withdrawn_def
     - targets-check on the DEF
     - ``FAIL withdrawn macro in the layout: 1 instances of RM_IHPSG13_1P_2048x64_c2_bm_bist``
     - 21
   * - targets_withdrawn_gds
     - targets-check
     - ``FAIL withdrawn macro in the GDS: 1 cells named RM_IHPSG13_1P_2048x64*``
     - 8
   * - scan_sim_swapped_chains
     - scan-sim
     - ``SCAN FAIL chain 1: its last 64 bits are the pattern of chain 2 delayed by 1844 cycles``, and the link
       trace of chains 1 and 2
     - 491
   * - wells_floating_nwell
     - wells-check
     - ``FAIL wells rule NW.b1: 1 markers``
     - 7

On the clean build the same checks passed: xprop (4 s), withdrawn-check (6 s), floorplan-check-routed (62 s),
targets-check on the database (16 s) and on the DEF (20 s), and clock-report-slow on the hand-off SPEF (18 passed,
lead 0.765 to 0.886 ns, 38 s). scan-sim and wells-check were not run clean in this pass; they passed on the same
layout in own-4 (550 s) and wells-1 (19 minutes). Sign-off itself planted the three faults that need no layout::

    $ signoff run signoff/sfn_echo.toml --only faults -v -j 1 --out build/signoff/faults
    PASS  faults       3 of 3 items passed, 25 s
            pass xprop_irq_enable_reset: the command exited with 2 and printed 'read of 0x004 returned'
            pass xprop_state_reset: the command exited with 2 and printed 'ahb_hreadyout=x'
            pass withdrawn_unfiltered: the command exited with 2 and printed 'FAIL withdrawn macro is not in the memory list'
            note: 10 faults are planted only at a release

Not checked
-----------

- No release run: sign-off has not planted the ten release faults itself, only faults-1 by hand.
- ``make signoff`` does not run ``make handoff``, so on a fresh build the rebuilt check fails until the hand-off views
  are built.
- On the late-macro copy the clock report runs on estimated parasitics, where the residual banks fail as well. The
  fault is caught only through the line that names accumulator bank 0.
- The models have scalar setup and hold values, so a chip driver other than sg13g2_buf_2 changes the block's first
  stages in a way that the model does not show.
- readback-1 sampled six inputs, four outputs and the three clocks. The shift mode has no timing model.

readback-3
----------

readback-3 repeated the read-back on the released views of 831abb2, which are rec-5's, with the same scripts and top
and views/ as the VIEWS folder. rec-6's ``make handoff`` rebuilt the same three files, as signoff-11's rebuilt check
found, and rec-6's layout is rec-5's (runs/routing.rst), so these are also rec-6's views. The block's own timing came
from rec-5's 6_final.odb with its hand-off SPEF, one corner a session (86 s slow, 94 s fast). OpenROAD read the
abstract and both models with no warning or error and placed the top. OpenSTA read each model with no message and
listed the same 13 inputs and 8 outputs without a budget as before::

    [INFO ODB-0227] LEF file: views/sfn_echo.lef, created 1 library cells
    [INFO PPL-0002] Number of I/O             373
    u_echo: sfn_echo, 2477.76 x 1772.82 um, 375 pins, placed at 100320 98280

.. list-table:: rec-6's views, readback-3, ns
   :header-rows: 1

   * - Port, figure
     - Slow, model at the top
     - Slow, block
     - Slow, block with derates
     - Fast, model at the top
     - Fast, block
     - Fast, block with derates
   * - pilot_valid, setup
     - 5.653
     - 5.654
     - 6.034
     - 1.998
     - 1.999
     - 2.143
   * - pilot_valid, hold
     - 0.329
     - 0.328
     - 0.409
     - 0.191
     - 0.191
     - 0.226
   * - pilot_data[0], setup
     - 1.797
     - 1.797
     - 1.974
     - 0.629
     - 0.629
     - 0.700
   * - pilot_data[0], hold
     - -0.063
     - -0.064
     - 0.035
     - 0.010
     - 0.009
     - 0.052
   * - ahb_haddr[2], setup
     - 4.307
     - 4.308
     - 4.573
     - 1.504
     - 1.505
     - 1.604
   * - ahb_haddr[2], hold
     - -0.481
     - -0.482
     - -0.400
     - -0.127
     - -0.127
     - -0.094
   * - ahb_hwdata[0], setup
     - 1.203
     - 1.204
     - 1.318
     - 0.373
     - 0.374
     - 0.418
   * - ahb_hwdata[0], hold
     - -0.522
     - -0.523
     - -0.439
     - -0.121
     - -0.122
     - -0.089
   * - bist_addr[0], setup
     - -1.085
     - -1.082
     - -0.936
     - -0.517
     - -0.514
     - -0.452
   * - bist_addr[0], hold
     - 1.211
     - 1.208
     - 1.352
     - 0.554
     - 0.551
     - 0.614
   * - bist_din[0], setup
     - -1.087
     - -1.084
     - -0.938
     - -0.519
     - -0.517
     - -0.454
   * - bist_din[0], hold
     - 1.210
     - 1.207
     - 1.352
     - 0.556
     - 0.553
     - 0.616
   * - pilot_ready, clock to output, late
     - 3.671
     - 3.671
     - 3.854
     - 1.406
     - 1.405
     - 1.476
   * - pilot_ready, clock to output, early
     - 3.462
     - 2.778
     - 2.639
     - 1.363
     - 1.089
     - 1.035
   * - ahb_hrdata[0], clock to output, late
     - 1.760
     - 1.759
     - 1.847
     - 0.707
     - 0.706
     - 0.742
   * - ahb_hrdata[0], clock to output, early
     - 1.680
     - 1.679
     - 1.595
     - 0.681
     - 0.680
     - 0.646
   * - irq, clock to output, late
     - 1.345
     - 1.344
     - 1.411
     - 0.570
     - 0.569
     - 0.598
   * - irq, clock to output, early
     - 1.325
     - 1.324
     - 1.258
     - 0.564
     - 0.563
     - 0.534
   * - bist_dout[0], clock to output, late
     - 3.095
     - 3.092
     - 3.246
     - 1.293
     - 1.291
     - 1.356
   * - bist_dout[0], clock to output, early
     - 3.036
     - 3.033
     - 2.882
     - 1.273
     - 1.271
     - 1.207
   * - core_clk, clock latency, earliest
     - 1.354
     - 1.351
     - 1.283
     - 0.582
     - 0.579
     - 0.550
   * - core_clk, clock latency, latest
     - 2.732
     - 2.729
     - 2.866
     - 1.222
     - 1.220
     - 1.281
   * - fe_clk, clock latency, earliest
     - 1.035
     - 1.034
     - 0.982
     - 0.445
     - 0.444
     - 0.422
   * - fe_clk, clock latency, latest
     - 1.201
     - 1.200
     - 1.260
     - 0.562
     - 0.561
     - 0.589
   * - hclk, clock latency, earliest
     - 0.699
     - 0.697
     - 0.662
     - 0.305
     - 0.304
     - 0.289
   * - hclk, clock latency, latest
     - 0.728
     - 0.727
     - 0.763
     - 0.326
     - 0.325
     - 0.341

The model agrees with the block's own timing to 3 ps at both corners, as in readback-2. Only one row moved from
readback-2, the slow core_clk latest latency through the model and the block (2.733 and 2.730 ns before, 2.732 and
2.729 ns now). pilot_ready's early clock to output still reads 684 ps (slow) and 274 ps (fast) later at the top than
in the block.
