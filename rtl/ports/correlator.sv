module correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,               // BIST or enable cleared: stop at once, release the bank
  input  logic        start,               // pulse: correlate the bank below
  input  logic        start_bank,
  input  logic        start_odd,
  input  logic [15:0][30:0] site_seed,
  output logic        store_read,
  output logic        store_bank,
  output logic [8:0]  store_address,
  input  logic [31:0] store_data,          // two cycles after store_read
  output logic        bank_release,        // pulse after the last pilot read of the symbol
  output logic        drain_valid,
  output logic [3:0]  drain_site,
  output logic [6:0]  drain_bin,
  output logic signed [24:0] drain_i,
  output logic signed [24:0] drain_q,
  output logic        drain_first,         // first update of a drain
  output logic        drain_last,          // last update of the symbol
  output logic        busy
);
