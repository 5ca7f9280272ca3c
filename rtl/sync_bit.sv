// Multi-flop synchroniser for one level signal into the destination clock.
module sync_bit #(
  parameter int STAGES = 2,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

`ifdef SYNC_BIT_RANDOM_DELAY
  // SIMULATION MODEL
  // A change of d that meets the first flop's setup and hold window may resolve to the old value and be taken one
  // edge later. Each change draws that outcome, and a delayed change is always taken at the next edge. The generator
  // starts from a hash of the instance path, so that crossings that change together are delayed independently, and
  // steps on every edge, so that the draws follow the bench's timing and differ between its seeds.
  logic [31:0] draw;
  logic        delayed;
  logic        late;

  initial begin
    string path;
    path = $sformatf("%m");
    draw = 32'h811C_9DC5;
    for (int i = 0; i < path.len(); i++) draw = (draw ^ 32'(path[i])) * 32'h0100_0193;
    draw = draw | 32'h1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= {STAGES{RESET_VALUE}};
      delayed <= 1'b0;
    end else begin
      draw = draw ^ (draw << 13);
      draw = draw ^ (draw >> 17);
      draw = draw ^ (draw << 5);
      late = d != stage[0] && !delayed && draw[16];
      stage <= {stage[STAGES-2:0], late ? stage[0] : d};
      delayed <= late;
    end
  end
`else
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= {STAGES{RESET_VALUE}};
    end else begin
      stage <= {stage[STAGES-2:0], d};
    end
  end
`endif

  assign q = stage[STAGES-1];

endmodule
