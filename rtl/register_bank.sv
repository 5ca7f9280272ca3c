// Core-side registers with the configuration, point-spread table, status, error and performance counters.
module register_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,             // pulse: one access from the slave
  input  logic        request_write,
  input  logic [9:0]  request_address,     // word address, HADDR[11:2]
  input  logic [31:0] request_data,
  output logic        response,            // pulse, one or more cycles after request
  output logic [31:0] response_data,
  output logic        enable,
  output logic        tracker_reset,
  output logic [5:0]  integration_length,
  output logic [6:0]  symbol_limit,
  output logic [7:0]  mbsfn_id,
  output logic [39:0] mbsfn_map,
  output logic [31:0] threshold,
  output logic [3:0]  delay_shift,
  output logic [4:0]  doppler_shift,
  output logic [2:0]  iteration_max,
  output logic [15:0] site_enable,
  output logic [15:0][3:0] site_shift,
  output logic [15:0][30:0] site_seed,
  output logic [16:0][15:0] psf,
  output logic        estimate_write,
  output logic [3:0]  estimate_site,
  output logic [15:0] estimate_value,
  output logic        perf_clear,
  output logic        overflow_flag,       // STATUS.report_overflow, to the slave's synchroniser
  input  logic        report_overflow,
  input  logic        stream_error,
  input  logic        symbol_dropped,
  input  logic        busy,
  input  logic        bist_active,
  input  logic [15:0] integrations_done,
  input  logic [6:0]  integration_symbols,
  input  logic [15:0] perf_symbol,
  input  logic [7:0]  perf_writeback,
  input  logic [7:0]  perf_extract,
  input  logic [15:0][15:0] delay,
  input  logic [15:0][15:0] doppler_estimate
);

  // ADDRESS MAP
  localparam logic [9:0] CTRL_ADDRESS = 10'h010;
  localparam logic [9:0] STATUS_ADDRESS = 10'h011;
  localparam logic [9:0] INT_CONFIG_ADDRESS = 10'h012;
  localparam logic [9:0] MBSFN_ID_ADDRESS = 10'h013;
  localparam logic [9:0] MBSFN_MAP0_ADDRESS = 10'h014;
  localparam logic [9:0] MBSFN_MAP1_ADDRESS = 10'h015;
  localparam logic [9:0] THRESHOLD_ADDRESS = 10'h016;
  localparam logic [9:0] LOOP_CONFIG_ADDRESS = 10'h017;
  localparam logic [9:0] SITE_ENABLE_ADDRESS = 10'h018;
  localparam logic [9:0] INTEGRATIONS_ADDRESS = 10'h019;
  localparam logic [9:0] ERRORS_ADDRESS = 10'h01A;
  localparam logic [9:0] SITE_SHIFT0_ADDRESS = 10'h01C;
  localparam logic [9:0] SITE_SHIFT1_ADDRESS = 10'h01D;
  localparam logic [9:0] PERF_SYMBOL_ADDRESS = 10'h01E;
  localparam logic [9:0] PERF_LATENCY_ADDRESS = 10'h01F;
  localparam logic [5:0] SITE_SEED_BLOCK = 6'h02;   // 0x080 to 0x0BC
  localparam logic [5:0] SITE_TRACK_BLOCK = 6'h03;  // 0x0C0 to 0x0FC
  localparam logic [4:0] PSF_BLOCK = 5'h02;         // 0x100 to 0x140
  localparam logic [4:0] PSF_TAPS = 5'd17;

  logic        write;
  logic        site_seed_word;
  logic        site_track_word;
  logic        psf_word;
  logic [5:0]  length_written;
  logic [2:0]  iteration_written;
  logic [29:0] mbsfn_map0;
  logic [9:0]  mbsfn_map1;
  logic        overflow_status;
  logic        stream_error_status;
  logic        dropped_status;
  logic [15:0] dropped_symbols;
  logic [15:0] stream_errors;
  logic [31:0] read_value;

  // ACCESS DECODE
  assign write = request && request_write;
  assign site_seed_word = request_address[9:4] == SITE_SEED_BLOCK;
  assign site_track_word = request_address[9:4] == SITE_TRACK_BLOCK;
  assign psf_word = request_address[9:5] == PSF_BLOCK && request_address[4:0] < PSF_TAPS;

  // CLAMPING ON WRITE
  always_comb begin
    if (request_data[5:0] == 6'd0) begin
      length_written = 6'd1;
    end else if (request_data[5:0] > 6'd40) begin
      length_written = 6'd40;
    end else begin
      length_written = request_data[5:0];
    end
  end

  always_comb begin
    if (request_data[18:16] == 3'd0) begin
      iteration_written = 3'd1;
    end else if (request_data[18:16] > 3'd4) begin
      iteration_written = 3'd4;
    end else begin
      iteration_written = request_data[18:16];
    end
  end

  // CONFIGURATION WORDS
  gated_register #(.WIDTH(13), .RESET_VALUE({7'd0, 6'd40})) u_int_config (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write && request_address == INT_CONFIG_ADDRESS),
    .d       ({request_data[14:8], length_written}),
    .q       ({symbol_limit, integration_length})
  );

  gated_register #(.WIDTH(8)) u_mbsfn_id (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write && request_address == MBSFN_ID_ADDRESS),
    .d       (request_data[7:0]),
    .q       (mbsfn_id)
  );

  gated_register #(.WIDTH(30)) u_mbsfn_map0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write && request_address == MBSFN_MAP0_ADDRESS),
    .d       (request_data[29:0]),
    .q       (mbsfn_map0)
  );

  gated_register #(.WIDTH(10)) u_mbsfn_map1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write && request_address == MBSFN_MAP1_ADDRESS),
    .d       (request_data[9:0]),
    .q       (mbsfn_map1)
  );

  assign mbsfn_map = {mbsfn_map1, mbsfn_map0};

  gated_register #(.WIDTH(32)) u_threshold (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write && request_address == THRESHOLD_ADDRESS),
    .d       (request_data),
    .q       (threshold)
  );

  gated_register #(.WIDTH(12), .RESET_VALUE({3'd4, 5'd11, 4'd2})) u_loop_config (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write && request_address == LOOP_CONFIG_ADDRESS),
    .d       ({iteration_written, request_data[12:8], request_data[3:0]}),
    .q       ({iteration_max, doppler_shift, delay_shift})
  );

  gated_register #(.WIDTH(16), .RESET_VALUE(16'hFFFF)) u_site_enable (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write && request_address == SITE_ENABLE_ADDRESS),
    .d       (request_data[15:0]),
    .q       (site_enable)
  );

  gated_register #(.WIDTH(32)) u_site_shift0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write && request_address == SITE_SHIFT0_ADDRESS),
    .d       (request_data),
    .q       (site_shift[7:0])
  );

  gated_register #(.WIDTH(32)) u_site_shift1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (write && request_address == SITE_SHIFT1_ADDRESS),
    .d       (request_data),
    .q       (site_shift[15:8])
  );

  // Each genvar is cast to the width of its address field, because Icarus 13 otherwise rejects the word select
  // on the q port of the same instance.
  for (genvar s = 0; s < 16; s++) begin : g_site_seed
    gated_register #(.WIDTH(31)) u_word (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (write && site_seed_word && request_address[3:0] == 4'(s)),
      .d       (request_data[30:0]),
      .q       (site_seed[s])
    );
  end

  for (genvar j = 0; j < PSF_TAPS; j++) begin : g_psf
    gated_register #(.WIDTH(16)) u_word (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .load    (write && psf_word && request_address[4:0] == 5'(j)),
      .d       (request_data[15:0]),
      .q       (psf[j])
    );
  end

  // CONTROL AND PULSES
  // SITE_TRACK data stays held by the slave until the acknowledge returns, so the tracker takes it straight from
  // the request lines during the estimate_write pulse.
  assign estimate_site = request_address[3:0];
  assign estimate_value = request_data[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      tracker_reset <= 1'b0;
      perf_clear <= 1'b0;
      estimate_write <= 1'b0;
    end else begin
      if (write && request_address == CTRL_ADDRESS) begin
        enable <= request_data[0];
      end
      tracker_reset <= write && request_address == CTRL_ADDRESS && request_data[1];
      perf_clear <= write && (request_address == PERF_SYMBOL_ADDRESS || request_address == PERF_LATENCY_ADDRESS);
      estimate_write <= write && site_track_word;
    end
  end

  // STICKY STATUS
  // A set in the same cycle as a write-one-to-clear wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_status <= 1'b0;
      stream_error_status <= 1'b0;
      dropped_status <= 1'b0;
    end else begin
      if (report_overflow) begin
        overflow_status <= 1'b1;
      end else if (write && request_address == STATUS_ADDRESS && request_data[0]) begin
        overflow_status <= 1'b0;
      end
      if (stream_error) begin
        stream_error_status <= 1'b1;
      end else if (write && request_address == STATUS_ADDRESS && request_data[1]) begin
        stream_error_status <= 1'b0;
      end
      if (symbol_dropped) begin
        dropped_status <= 1'b1;
      end else if (write && request_address == STATUS_ADDRESS && request_data[2]) begin
        dropped_status <= 1'b0;
      end
    end
  end

  assign overflow_flag = overflow_status;

  // ERROR COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_symbols <= 16'd0;
      stream_errors <= 16'd0;
    end else begin
      if (symbol_dropped && dropped_symbols != 16'hFFFF) begin
        dropped_symbols <= dropped_symbols + 16'd1;
      end
      if (stream_error && stream_errors != 16'hFFFF) begin
        stream_errors <= stream_errors + 16'd1;
      end
    end
  end

  // READ MUX
  always_comb begin
    read_value = 32'd0;
    if (site_seed_word) begin
      read_value = {1'b0, site_seed[request_address[3:0]]};
    end else if (site_track_word) begin
      read_value = {doppler_estimate[request_address[3:0]], delay[request_address[3:0]]};
    end else if (psf_word) begin
      read_value = {16'd0, psf[request_address[4:0]]};
    end else begin
      case (request_address)
        CTRL_ADDRESS: read_value = {31'd0, enable};
        STATUS_ADDRESS: read_value = {27'd0, bist_active, busy, dropped_status, stream_error_status, overflow_status};
        INT_CONFIG_ADDRESS: read_value = {17'd0, symbol_limit, 2'd0, integration_length};
        MBSFN_ID_ADDRESS: read_value = {24'd0, mbsfn_id};
        MBSFN_MAP0_ADDRESS: read_value = {2'd0, mbsfn_map0};
        MBSFN_MAP1_ADDRESS: read_value = {22'd0, mbsfn_map1};
        THRESHOLD_ADDRESS: read_value = threshold;
        LOOP_CONFIG_ADDRESS: read_value = {13'd0, iteration_max, 3'd0, doppler_shift, 4'd0, delay_shift};
        SITE_ENABLE_ADDRESS: read_value = {16'd0, site_enable};
        INTEGRATIONS_ADDRESS: read_value = {9'd0, integration_symbols, integrations_done};
        ERRORS_ADDRESS: read_value = {stream_errors, dropped_symbols};
        SITE_SHIFT0_ADDRESS: read_value = site_shift[7:0];
        SITE_SHIFT1_ADDRESS: read_value = site_shift[15:8];
        PERF_SYMBOL_ADDRESS: read_value = {16'd0, perf_symbol};
        PERF_LATENCY_ADDRESS: read_value = {16'd0, perf_extract, perf_writeback};
        default: read_value = 32'd0;
      endcase
    end
  end

  // RESPONSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response <= 1'b0;
    end else begin
      response <= request;
    end
  end

  // The read data is held until the next request, since the slave samples it after the acknowledge crosses.
  // It has no reset, so that a core reset landing while a finished acknowledge is still crossing cannot clear
  // the data that the slave is about to return.
  always_ff @(posedge clk) begin
    if (request) begin
      response_data <= read_value;
    end
  end

endmodule
