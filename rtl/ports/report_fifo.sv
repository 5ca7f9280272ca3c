module report_fifo (
  input  logic        write_clk,           // core_clk
  input  logic        write_rst_n,
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        publish,
  input  logic        drop,
  output logic [5:0]  free,
  input  logic        read_clk,            // hclk
  input  logic        read_rst_n,          // hresetn as delivered
  input  logic        pop,
  output logic [31:0] read_data,           // head word, valid when level is not 0
  output logic [5:0]  level
);
