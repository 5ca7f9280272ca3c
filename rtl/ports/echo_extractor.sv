module echo_extractor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        copy_write,
  input  logic [8:0]  copy_address,
  input  logic [3:0][31:0] copy_data,
  input  logic        extract_start,
  input  logic [31:0] threshold,
  input  logic [2:0]  iteration_max,       // 1..4
  input  logic [15:0] site_enable,
  input  logic [16:0][15:0] psf,
  output logic        echo_valid,          // one per echo found
  output logic [3:0]  echo_site,
  output logic [1:0]  echo_index,          // 0 is the main peak
  output logic [6:0]  echo_bin,
  output logic signed [15:0] echo_i,
  output logic signed [15:0] echo_q,
  output logic [31:0] echo_power,
  output logic        site_done,           // pulse after the site's last iteration
  output logic [3:0]  site_done_site,
  output logic [2:0]  site_done_echoes,
  output logic        busy,
  output logic [7:0]  perf_extract,        // worst iteration latency
  input  logic        perf_clear,
  input  logic        block_functional,
  input  logic        bist_enable,
  input  logic [3:0]  bist_select,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_data,
  input  logic [31:0] bist_mask,
  output logic [3:0][31:0] bist_read_data
);
