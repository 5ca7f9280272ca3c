// Kogge-Stone parallel-prefix adder ("FPGA Fault Tolerant Arithmetic Logic: A Case Study Using Parallel-Prefix Adders", section 2).
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] sum
);

  function automatic int level_count(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS:0][WIDTH-1:0] propagate_bits;

  // BIT GENERATE AND PROPAGATE
  assign generate_bits[0]  = augend & addend;
  assign propagate_bits[0] = augend ^ addend;

  // PREFIX TREE
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar position = 0; position < WIDTH; position++) begin : g_position
      if (position >= DISTANCE) begin : g_combine
        assign generate_bits[level+1][position]  = generate_bits[level][position]
                                                 | (propagate_bits[level][position] & generate_bits[level][position-DISTANCE]);
        assign propagate_bits[level+1][position] = propagate_bits[level][position] & propagate_bits[level][position-DISTANCE];
      end else begin : g_pass
        assign generate_bits[level+1][position]  = generate_bits[level][position];
        assign propagate_bits[level+1][position] = propagate_bits[level][position];
      end
    end
  end

  // SUM
  assign sum = propagate_bits[0] ^ {generate_bits[LEVELS][WIDTH-2:0], 1'b0};

endmodule
