module pilot_store (
  input  logic        clk,
  input  logic        write_enable,
  input  logic        write_bank,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic        read_bank,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,           // two cycles after read_enable: macro, then read register
  input  logic        block_functional,    // BIST stage: functional enables low
  input  logic        bist_enable,         // A_BIST_EN
  input  logic [1:0]  bist_select,         // one-hot bank
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_data,
  input  logic [31:0] bist_mask,
  output logic [1:0][31:0] bist_read_data  // each bank's read register
);
