// Clock gate cell for Verilator, which reads neither the kit's latch primitive nor its timing checks.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  logic enable_latch;

  always_latch begin
    if (!CLK) enable_latch = GATE || SCE;
  end

  assign GCLK = CLK && enable_latch;

endmodule
