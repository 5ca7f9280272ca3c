// Cosine and sine of a phase from a quarter-wave table, registered.
module sine_table (
  input  logic        clk,
  input  logic [9:0]  phase,               // a turn is 1024
  output logic signed [12:0] cosine,       // round(2048 cos), registered: one cycle after phase
  output logic signed [12:0] sine          // round(2048 sin)
);

  // QUARTER-WAVE TABLE

  // The table is computed at elaboration with a Taylor series in 30-bit fixed point. Its error
  // stays below 1e-5 of a step, and no entry lies within 8e-4 of a rounding boundary.
  localparam longint FRACTION = 30;
  localparam longint PI = 64'd3373259426;  // round(pi * 2^30)

  function automatic logic [11:0] quarter_entry(input longint index);
    longint angle;
    longint square;
    longint term;
    longint total;
    angle = (PI * index + 256) >>> 9;
    square = (angle * angle) >>> FRACTION;
    term = angle;
    total = angle;
    for (longint n = 1; n <= 11; n++) begin
      term = ((term * square) >>> FRACTION) / (4 * n * n + 2 * n);
      total = (n % 2 == 1) ? total - term : total + term;
    end
    quarter_entry = 12'((total * 2048 + (64'd1 << (FRACTION - 1))) >>> FRACTION);
  endfunction

  // Icarus takes no parameter of packed array type, so the tables are flat vectors of 12-bit entries.
  function automatic logic [257*12-1:0] quarter_table();
    for (int k = 0; k <= 256; k++) begin
      quarter_table[12*k +: 12] = quarter_entry(longint'(k));
    end
  endfunction

  localparam logic [257*12-1:0] QUARTER = quarter_table();

  // The first half of the table gives the sine of the angle folded into the first octant, the
  // second half read backwards its cosine.
  function automatic logic [129*12-1:0] octant_table(input bit upper);
    for (int k = 0; k <= 128; k++) begin
      octant_table[12*k +: 12] = upper ? QUARTER[12*(256-k) +: 12] : QUARTER[12*k +: 12];
    end
  endfunction

  localparam logic [129*12-1:0] OCTANT_SINE = octant_table(1'b0);
  localparam logic [129*12-1:0] OCTANT_COSINE = octant_table(1'b1);

  // FOLDING

  logic [7:0]  folded;                     // 0 to 128
  logic        swap;
  logic [11:0] octant_sine;
  logic [11:0] octant_cosine;
  logic [11:0] sine_magnitude;
  logic [11:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  assign folded = phase[7] ? 8'd128 - {1'b0, phase[6:0]} : {1'b0, phase[6:0]};
  assign octant_sine = OCTANT_SINE[12*folded +: 12];
  assign octant_cosine = OCTANT_COSINE[12*folded +: 12];

  assign swap = phase[8] ^ phase[7];
  assign sine_magnitude = swap ? octant_cosine : octant_sine;
  assign cosine_magnitude = swap ? octant_sine : octant_cosine;
  assign sine_negative = phase[9];
  assign cosine_negative = phase[9] ^ phase[8];

  // OUTPUT REGISTER

  logic signed [12:0] sine_positive;
  logic signed [12:0] cosine_positive;

  // Sign
  assign sine_positive = signed'({1'b0, sine_magnitude});
  assign cosine_positive = signed'({1'b0, cosine_magnitude});

  always_ff @(posedge clk) begin
    sine <= sine_negative ? -sine_positive : sine_positive;
    cosine <= cosine_negative ? -cosine_positive : cosine_positive;
  end

endmodule
