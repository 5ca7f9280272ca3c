module sine_table (
  input  logic        clk,
  input  logic [9:0]  phase,               // a turn is 1024
  output logic signed [12:0] cosine,       // round(2048 cos), registered: one cycle after phase
  output logic signed [12:0] sine          // round(2048 sin)
);
