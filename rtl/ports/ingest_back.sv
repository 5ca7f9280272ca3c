module ingest_back (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pop_valid,
  input  logic [32:0] pop_word,
  output logic        pop,
  input  logic        read_flush,
  input  logic        enable,              // CTRL.enable
  input  logic [39:0] mbsfn_map,           // {MBSFN_MAP1[9:0], MBSFN_MAP0[29:0]}
  input  logic [7:0]  mbsfn_id,
  input  logic        halt,                // BIST session: invalidate both banks, drop until next tag word
  output logic        store_write,
  output logic        store_bank,
  output logic [8:0]  store_address,
  output logic [31:0] store_data,          // {Q, I}
  output logic        symbol_valid,        // oldest full bank waiting
  output logic        symbol_bank,
  output logic        symbol_odd,          // odd type, first pilot at true index -299
  output logic [13:0] symbol_subframe,     // (10*frame + slot/2) mod 10240
  output logic [16:0] symbol_time,         // (12*subframe + 6*(slot mod 2) + symbol) mod 122880
  output logic        symbol_last_position, // odd slot, symbol 4
  input  logic        symbol_take,         // the oldest full bank is taken by the correlator
  input  logic        bank_release,        // the correlator has read the taken bank for the last time
  output logic        stream_error,        // pulse
  output logic        symbol_dropped       // pulse
);
