// Signature sequence of one site, two bits per pilot, restarted from the seed before every pass.
module signature_generator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,             // next pilot of the pass; otherwise hold the seed
  input  logic [30:0] seed,                // bit i is g(i)
  output logic        even_bit,            // g(2n)
  output logic        odd_bit              // g(2n+1)
);

  logic [30:0] window;                     // g(2n) to g(2n+30)

  // Load the seed in every cycle without a pilot, so that the window stays still between passes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else if (advance) begin
      window <= {window[4] ^ window[1], window[3] ^ window[0], window[30:2]};
    end else begin
      window <= seed;
    end
  end

  assign even_bit = window[0];
  assign odd_bit = window[1];

endmodule
