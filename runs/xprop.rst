Four-state reset check
======================

The block must show no X or Z on its control outputs once every reset has been asserted for its minimum length and
released. The Icarus bench tests/xprop/xprop_tb.sv starts from an unknown state, asserts core_rst_n and fe_rst_n
for 260.4 ns and hresetn for 160 ns (released just after an hclk edge), holds every input at its idle value and
starts checking four fe_clk cycles after the last release. It then checks pilot_ready, ahb_hreadyout, ahb_hresp
and irq at the falling edge of every cycle of each of the three clocks, and on every change in between:

- 500 fe_clk cycles idle,
- one read of every address from 0x000 to 0x140, then 16 reads each of STATUS and IRQ_STATUS, each of which must end
  OKAY with known read data,
- core_rst_n, fe_rst_n and hresetn each alone at its minimum length, with a STATUS read after each,
- 500 fe_clk cycles idle.

A run passes only with ``XPROP PASS``, a clean exit, and no error or warning from the simulation, so a failed
immediate assertion of the RTL also fails it. The kit models are read in place, the SRAM macros with
``-DFUNCTIONAL``.

xprop-1
-------

::

    make -f flow/flow.mk -f tests/xprop/xprop.mk xprop SFN_BUILD=build/xprop-dev

    /work/main/rtl/sine_table.sv:38: sorry: packed array parameters are not supported yet.
    /work/main/rtl/sine_table.sv:48: sorry: packed array parameters are not supported yet.
    /work/main/rtl/sine_table.sv:49: sorry: packed array parameters are not supported yet.
    xprop: FAIL, compile-error (build/xprop-dev/xprop/rtl)

The check fails in 0.3 s, before any simulation. Icarus 13 cannot take a parameter of packed array type, and no
option changes that. Icarus stops after the parse errors, so the elaboration errors of five more files show only
once sine_table.sv parses. We found them with a build copy of sine_table.sv in which the three tables are
variables set in an initial block:

.. list-table::
   :header-rows: 1

   * - Line
     - Construct
     - Icarus 13 message
   * - sine_table.sv:38, 48, 49
     - localparam of type ``logic [256:0][11:0]`` and ``logic [128:0][11:0]``
     - sorry: packed array parameters are not supported yet
   * - dot_product.sv:91, 92
     - bit of a 2-D packed element indexed by a loop variable, ``partial[2*i][2*i-2]``
     - error: A reference to a net or variable (`i') is not allowed in a constant expression
   * - product_sum.sv:62, 63
     - the same, ``rows[2 * digit][2 * digit - 2]``
     - the same, for `digit'
   * - profile_accumulator.sv:344, 345
     - part select of a 2-D packed element indexed by a loop variable, ``read_data[bank][31:0]``
     - the same, for `bank'
   * - register_bank.sv:199, 210
     - output port on an element of a 2-D packed output selected by a genvar, ``site_seed[s]`` and ``psf[j]``
     - the same, for `s' and `j', and Output port expression must support a continuous assignment
   * - integration_control.sv:179
     - ``state <= close_after ? COPY_WAIT : IDLE`` on an enum variable
     - error: This assignment requires an explicit cast

Icarus also gives messages that do not stop the run. The option ``-gsupported-assertions`` skips the three
concurrent assertions (echo_extractor.sv:157 and 501, site_tracker.sv:308), which are then not evaluated. The cell
models of the kit give 68 "ifnone with an edge-sensitive path" messages for timing paths that are not simulated,
and the make target hides those lines. Several ``always_comb`` blocks with variable selects are made sensitive to
the whole array ("constant selects in always_* processes are not fully supported"), which costs speed only.

xprop-bad-1
-----------

``xprop-bad`` removes one reset assignment from a copy of ahb_slave.sv under build/xprop/source, and it passes only
when the bench runs on that copy and fails with the expected message:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Expected failure
   * - ``state <= READY`` removed from the reset of the transfer state
     - ``XPROP FAIL ... ahb_hreadyout=x``
   * - ``irq_enable <= 2'b00`` removed
     - ``XPROP FAIL ... read of 0x004 returned``, since irq stays 0 while the report FIFO is empty and only the
       IRQ_ENABLE read shows the X

::

    make -f flow/flow.mk -f tests/xprop/xprop.mk xprop-bad SFN_BUILD=build/xprop-dev

    /work/main/rtl/sine_table.sv:38: sorry: packed array parameters are not supported yet.
    /work/main/rtl/sine_table.sv:48: sorry: packed array parameters are not supported yet.
    /work/main/rtl/sine_table.sv:49: sorry: packed array parameters are not supported yet.
    test "$(cat build/xprop-dev/xprop/bad_state/status)" = fail
    make: *** [tests/xprop/xprop.mk:54: xprop-bad] Error 1

The mutants cannot be compiled either, so xprop-bad fails as well, and a failure to compile is never taken for
a caught mutant.

xprop-2
-------

The six constructs were rewritten without a change of function: flat 12-bit tables in sine_table.sv, a row
variable for each Booth row in dot_product.sv and product_sum.sv, the whole bank word in the accumulator's bank mux,
genvars cast to the width of their address field in register_bank.sv, and a cast in integration_control.sv. Each
changed module was proved equal to its earlier version with Yosys (equiv_make, equiv_induct, equiv_status -assert,
with the SRAMs and clock gate cells cut), and so was the flattened top (60,949 of 60,949 equivalence cells proved).
The bench gave the same figures as before (symbol 19244, write-back 3, extraction 8 cycles). Then::

    make -f flow/flow.mk -f tests/xprop/xprop.mk xprop xprop-bad

    XPROP samples: core_clk 7264, fe_clk 1937, hclk 3153; AHB reads 117
    XPROP PASS
    XPROP FAIL 375.648 ns (idle): unknown between samples: ahb_hreadyout=x
    XPROP FAIL 16742.700 ns (register reads): read of 0x004 returned 0000000X
    xprop-bad: both mutants fail, as they must

Both targets take 12.5 s together.

Open
----

- bist_dout is not checked, because the interface specification gives it no value after reset, only read data that
  holds until the next read. The bench prints that reason.
- ahb_hrdata is checked only at the end of each read data phase.
- Only the idle block is covered. No pilot stream, AHB write or BIST session runs, so X in the data path (SRAM
  contents, the unreset sine table register) is not reached.
- The resets are asserted together once and then each alone. Staggered or overlapping releases are not tried.
- An X that clears within four fe_clk cycles of the last release is not seen.
- Both mutants are in the hclk domain. No mutant on the pilot_ready path is kept, so pilot_ready detection rests on
  the same code as for the other outputs.
