module pilot_fifo (
  input  logic        write_clk,           // fe_clk
  input  logic        write_rst_n,
  input  logic        push,
  input  logic [32:0] push_word,
  output logic        push_ready,          // 0 while either side is in reset or flushing, or full
  input  logic        read_clk,            // core_clk
  input  logic        read_rst_n,
  input  logic        pop,
  output logic        pop_valid,
  output logic [32:0] pop_word,
  output logic        read_flush           // write side was reset: drop the symbol in progress
);
