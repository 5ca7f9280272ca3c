module bist_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic [8:0]  bist_addr,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] bist_dout,
  output logic        block_functional,    // first stage and exit tail: functional memory enables low
  output logic        session,             // BIST session: abort processing (first stage to end of exit tail)
  output logic        macro_bist_enable,   // A_BIST_EN, third stage
  output logic [9:0]  macro_select,        // one-hot, gated by stages one, three and four
  output logic        macro_write,
  output logic        macro_read,
  output logic [8:0]  macro_address,
  output logic [63:0] macro_data,
  output logic [63:0] macro_mask,
  input  logic [3:0][63:0] accumulator_read_data,
  input  logic [3:0][31:0] residual_read_data,
  input  logic [1:0][31:0] pilot_read_data
);
