// Chip-side top that places sfn_echo once, for reading back its hand-off views.
module integration_top (
  core_clk, core_rst_n, fe_clk, fe_rst_n, hclk, hresetn, test_mode, scan_en,
  scan_in, scan_out, pilot_valid, pilot_ready, pilot_data, pilot_first, pilot_frame, pilot_slot, pilot_symbol,
  ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hresp,
  ahb_hrdata, irq, bist_en, bist_sel, bist_addr, bist_men, bist_wen, bist_ren, bist_din, bist_bm, bist_dout
);
  input core_clk;
  input core_rst_n;
  input fe_clk;
  input fe_rst_n;
  input hclk;
  input hresetn;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input pilot_valid;
  output pilot_ready;
  input [31:0] pilot_data;
  input pilot_first;
  input [9:0] pilot_frame;
  input [4:0] pilot_slot;
  input [2:0] pilot_symbol;
  input ahb_hsel;
  input [11:0] ahb_haddr;
  input [1:0] ahb_htrans;
  input ahb_hwrite;
  input [2:0] ahb_hsize;
  input [31:0] ahb_hwdata;
  input ahb_hready;
  output ahb_hreadyout;
  output ahb_hresp;
  output [31:0] ahb_hrdata;
  output irq;
  input bist_en;
  input [3:0] bist_sel;
  input [8:0] bist_addr;
  input bist_men;
  input bist_wen;
  input bist_ren;
  input [63:0] bist_din;
  input [63:0] bist_bm;
  output [63:0] bist_dout;

  sfn_echo u_echo (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fe_clk(fe_clk),
    .fe_rst_n(fe_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pilot_valid(pilot_valid),
    .pilot_ready(pilot_ready),
    .pilot_data(pilot_data),
    .pilot_first(pilot_first),
    .pilot_frame(pilot_frame),
    .pilot_slot(pilot_slot),
    .pilot_symbol(pilot_symbol),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .bist_en(bist_en),
    .bist_sel(bist_sel),
    .bist_addr(bist_addr),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_dout(bist_dout)
  );
endmodule
