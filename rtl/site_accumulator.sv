// Pass sum of one site in one bin, I and Q, behind its own clock gate.
module site_accumulator (
  input  logic               clk,
  input  logic               select_clk,   // gated by the lane, clocked while the select inputs can change
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,       // a pilot term this cycle
  input  logic               clear,        // first pilot of a pass, one cycle ahead
  input  logic               even_bit,     // g(2n), one cycle ahead
  input  logic               odd_bit,      // g(2n+1), one cycle ahead
  input  logic signed [15:0] sum,          // u
  input  logic signed [15:0] difference,   // v
  output logic signed [24:0] total_real,
  output logic signed [24:0] total_imag
);

  // CLOCK GATE

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // SELECT REGISTER

  // The signature bits and the clear are registered here a cycle ahead, so that a select only
  // drives the operand bits of this site and arrives early at the adders. The keep attribute
  // stops synthesis from merging these registers across sites and lanes.
  logic swap;
  logic negate_real;
  logic negate_imag;
  logic restart;

  (* keep *)
  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      swap <= 1'b0;
      negate_real <= 1'b0;
      negate_imag <= 1'b0;
      restart <= 1'b0;
    end else begin
      swap <= even_bit ^ odd_bit;
      negate_real <= even_bit;
      negate_imag <= !odd_bit;
      restart <= clear;
    end
  end

  // TERM SELECTION

  // A negative term is the inverted operand with a carry into the adder.
  logic signed [15:0] operand_real;
  logic signed [15:0] operand_imag;
  logic signed [15:0] flipped_real;
  logic signed [15:0] flipped_imag;
  logic signed [24:0] addend_real;
  logic signed [24:0] addend_imag;
  logic signed [24:0] base_real;
  logic signed [24:0] base_imag;

  assign operand_real = swap ? difference : sum;
  assign operand_imag = swap ? sum : difference;
  assign flipped_real = operand_real ^ {16{negate_real}};
  assign flipped_imag = operand_imag ^ {16{negate_imag}};
  assign addend_real = 25'(flipped_real);
  assign addend_imag = 25'(flipped_imag);

  // Clear at pass start
  assign base_real = restart ? '0 : total_real;
  assign base_imag = restart ? '0 : total_imag;

  // ACCUMULATORS

  logic [24:0] next_real;
  logic [24:0] next_imag;

  ripple_adder #(
    .WIDTH (25)
  ) u_adder_real (
    .augend   (base_real),
    .addend   (addend_real),
    .carry_in (negate_real),
    .total    (next_real)
  );

  ripple_adder #(
    .WIDTH (25)
  ) u_adder_imag (
    .augend   (base_imag),
    .addend   (addend_imag),
    .carry_in (negate_imag),
    .total    (next_imag)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_real <= '0;
      total_imag <= '0;
    end else begin
      total_real <= signed'(next_real);
      total_imag <= signed'(next_imag);
    end
  end

endmodule
