// Two pilot store banks in ping-pong with a read register at each macro output.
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

  logic [1:0][31:0] macro_out;
  logic [1:0][31:0] read_register;
  logic [1:0]       read_bank_delay;

  // BANKS
  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic write_hit;
    logic read_hit;

    assign write_hit = write_enable && write_bank == 1'(k);
    assign read_hit = read_enable && read_bank == 1'(k);

    sram_512x32 u_bank (
      .clk       (clk),
      .men       (!block_functional && (write_hit || read_hit)),
      .wen       (write_hit),
      .ren       (read_hit),
      .addr      (write_hit ? write_address : read_address),
      .din       (write_data),
      .dout      (macro_out[k]),
      .bist_en   (bist_enable),
      .bist_men  (bist_select[k]),
      .bist_wen  (bist_write),
      .bist_ren  (bist_read),
      .bist_addr (bist_address),
      .bist_din  (bist_data),
      .bist_bm   (bist_mask)
    );
  end

  // READ REGISTERS
  // This unit has no reset input, so these flops take a tie cell on their reset pins.
  always_ff @(posedge clk) begin
    read_register <= macro_out;
    read_bank_delay <= {read_bank_delay[0], read_bank};
    assert (!(write_enable && read_enable && write_bank == read_bank));
  end

  assign read_data = read_register[read_bank_delay[1]];
  assign bist_read_data = read_register;

endmodule
