module profile_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,               // BIST session or enable cleared: abandon the integration
  input  logic        enable,
  input  logic [5:0]  integration_length,  // subframes, 1..40
  input  logic [6:0]  symbol_limit,        // 0 for none
  input  logic [15:0][3:0] site_shift,
  input  logic [15:0][15:0] doppler_estimate, // from the tracker, taken when an integration opens
  input  logic        symbol_valid,
  input  logic        symbol_bank,
  input  logic        symbol_odd,
  input  logic [13:0] symbol_subframe,
  input  logic [16:0] symbol_time,
  input  logic        symbol_last_position,
  output logic        symbol_take,
  output logic        correlator_start,
  output logic        correlator_bank,
  output logic        correlator_odd,
  input  logic        correlator_busy,
  input  logic        drain_valid,
  input  logic [3:0]  drain_site,
  input  logic [6:0]  drain_bin,
  input  logic signed [24:0] drain_i,
  input  logic signed [24:0] drain_q,
  input  logic        drain_first,
  input  logic        drain_last,
  output logic        copy_write,          // all four residual banks at once
  output logic [8:0]  copy_address,
  output logic [3:0][31:0] copy_data,
  output logic        extract_start,       // pulse after the copy pass
  output logic [7:0]  integration_number,  // of the integration handed to extraction
  output logic [6:0]  integration_symbols,
  input  logic        extract_busy,        // extraction and reports still running
  output logic        busy,                // STATUS.busy, with extract_busy
  output logic [15:0] integrations_done,
  output logic [15:0] perf_symbol,         // worst cycles, start to last write-back
  output logic [7:0]  perf_writeback,      // worst write-back latency
  input  logic        perf_clear,
  input  logic        block_functional,
  input  logic        bist_enable,
  input  logic [3:0]  bist_select,         // one-hot bank
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [63:0] bist_data,
  input  logic [63:0] bist_mask,
  output logic [3:0][63:0] bist_read_data  // each bank's read register
);
