module site_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,
  input  logic        tracker_reset,       // CTRL.tracker_reset pulse
  input  logic [3:0]  delay_shift,
  input  logic [4:0]  doppler_shift,
  input  logic [7:0]  integration_number,
  input  logic [6:0]  integration_symbols,
  input  logic        echo_valid,
  input  logic [3:0]  echo_site,
  input  logic [1:0]  echo_index,
  input  logic [6:0]  echo_bin,
  input  logic signed [15:0] echo_i,
  input  logic signed [15:0] echo_q,
  input  logic [31:0] echo_power,
  input  logic        site_done,
  input  logic [3:0]  site_done_site,
  input  logic [2:0]  site_done_echoes,
  input  logic        estimate_write,      // SITE_TRACK write
  input  logic [3:0]  estimate_site,
  input  logic [15:0] estimate_value,
  output logic [15:0][15:0] delay,
  output logic [15:0][15:0] doppler_estimate,
  output logic        busy,
  output logic        report_write,        // one record word
  output logic [31:0] report_data,
  output logic        report_publish,      // the record is whole
  output logic        report_drop,         // discard the words written since the last publish
  input  logic [5:0]  report_free,         // free words seen by the writer
  output logic        report_overflow      // pulse: a record was dropped
);
