// Profile accumulator with integration control, Doppler derotation and the four profile banks.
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

  // INTEGRATION CONTROL
  logic        estimate_load;
  logic        advance_start;
  logic [16:0] advance_step;
  logic        advancing;
  logic        accepting;
  logic        first_symbol;
  logic        symbol_written;
  logic        copy_start;
  logic        copy_done;

  integration_control u_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .abort                (abort),
    .enable               (enable),
    .integration_length   (integration_length),
    .symbol_limit         (symbol_limit),
    .symbol_valid         (symbol_valid),
    .symbol_bank          (symbol_bank),
    .symbol_odd           (symbol_odd),
    .symbol_subframe      (symbol_subframe),
    .symbol_time          (symbol_time),
    .symbol_last_position (symbol_last_position),
    .symbol_take          (symbol_take),
    .correlator_start     (correlator_start),
    .correlator_bank      (correlator_bank),
    .correlator_odd       (correlator_odd),
    .correlator_busy      (correlator_busy),
    .estimate_load        (estimate_load),
    .advance_start        (advance_start),
    .advance_step         (advance_step),
    .advancing            (advancing),
    .accepting            (accepting),
    .first_symbol         (first_symbol),
    .symbol_written       (symbol_written),
    .copy_start           (copy_start),
    .copy_done            (copy_done),
    .extract_start        (extract_start),
    .integration_number   (integration_number),
    .integration_symbols  (integration_symbols),
    .extract_busy         (extract_busy),
    .busy                 (busy),
    .integrations_done    (integrations_done),
    .perf_symbol          (perf_symbol),
    .perf_clear           (perf_clear)
  );

  // DEROTATION
  logic signed [25:0] rotated_i;
  logic signed [25:0] rotated_q;

  derotator u_derotator (
    .clk              (clk),
    .rst_n            (rst_n),
    .abort            (abort),
    .estimate_load    (estimate_load),
    .doppler_estimate (doppler_estimate),
    .advance_start    (advance_start),
    .advance_step     (advance_step),
    .advancing        (advancing),
    .drain_site       (drain_site),
    .drain_i          (drain_i),
    .drain_q          (drain_q),
    .rotated_i        (rotated_i),
    .rotated_q        (rotated_q)
  );

  // UPDATE PIPELINE
  // The bank read (R) is the third cycle after a drain arrives, and its derotated term is ready at R+2.
  logic       drain_accept;
  logic       arrival_valid;
  logic [3:0] arrival_site;
  logic [6:0] arrival_bin;
  logic       arrival_start;
  logic       arrival_end;
  logic       queued_valid;
  logic [3:0] queued_site;
  logic [6:0] queued_bin;
  logic       queued_start;
  logic       queued_end;
  logic       read_valid;
  logic [1:0] read_bank;
  logic [8:0] read_address;
  logic       read_start;
  logic       read_end;
  logic       data_valid;
  logic [1:0] data_bank;
  logic [8:0] data_address;
  logic       data_start;
  logic       data_end;
  logic       add_valid;
  logic [1:0] add_bank;
  logic [8:0] add_address;
  logic       add_start;
  logic       add_end;
  logic [3:0] add_select;          // one-hot bank, all zero for a first symbol
  logic       write_valid;
  logic       write_start;
  logic       write_end;

  assign drain_accept = drain_valid && accepting && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_site  <= '0;
      arrival_bin   <= '0;
      arrival_start <= 1'b0;
      arrival_end   <= 1'b0;
      queued_valid  <= 1'b0;
      queued_site   <= '0;
      queued_bin    <= '0;
      queued_start  <= 1'b0;
      queued_end    <= 1'b0;
      read_valid    <= 1'b0;
      read_bank     <= '0;
      read_address  <= '0;
      read_start    <= 1'b0;
      read_end      <= 1'b0;
      data_valid    <= 1'b0;
      data_bank     <= '0;
      data_address  <= '0;
      data_start    <= 1'b0;
      data_end      <= 1'b0;
      add_valid     <= 1'b0;
      add_bank      <= '0;
      add_address   <= '0;
      add_start     <= 1'b0;
      add_end       <= 1'b0;
      add_select    <= '0;
      write_valid   <= 1'b0;
      write_start   <= 1'b0;
      write_end     <= 1'b0;
    end else begin
      arrival_valid <= drain_accept;
      arrival_site  <= drain_site;
      arrival_bin   <= drain_bin;
      arrival_start <= drain_first;
      arrival_end   <= drain_last;
      queued_valid  <= arrival_valid && !abort;
      queued_site   <= arrival_site;
      queued_bin    <= arrival_bin;
      queued_start  <= arrival_start;
      queued_end    <= arrival_end;
      read_valid    <= queued_valid && !abort;
      read_bank     <= queued_site[3:2];
      read_address  <= {queued_site[1:0], queued_bin};
      read_start    <= queued_start;
      read_end      <= queued_end;
      data_valid    <= read_valid && !abort;
      data_bank     <= read_bank;
      data_address  <= read_address;
      data_start    <= read_start;
      data_end      <= read_end;
      add_valid     <= data_valid && !abort;
      add_bank      <= data_bank;
      add_address   <= data_address;
      add_start     <= data_start;
      add_end       <= data_end;
      add_select    <= first_symbol ? 4'b0000 : 4'b0001 << data_bank;
      write_valid   <= add_valid && !abort;
      write_start   <= add_start;
      write_end     <= add_end;
    end
  end

  assign symbol_written = write_valid && write_end;

  // COPY SEQUENCE
  logic              copy_running;
  logic [8:0]        copy_read_address;
  logic [15:0][3:0]  copy_shift;
  logic              copy_read_valid;
  logic [1:0]        copy_read_site;
  logic              copy_data_valid;
  logic [1:0]        copy_data_site;
  logic              copy_round_valid;
  logic [3:0][3:0]   copy_round_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_running      <= 1'b0;
      copy_read_address <= '0;
      copy_shift        <= '0;
      copy_read_valid   <= 1'b0;
      copy_read_site    <= '0;
      copy_data_valid   <= 1'b0;
      copy_data_site    <= '0;
      copy_round_valid  <= 1'b0;
      copy_round_shift  <= '0;
    end else begin
      if (abort) begin
        copy_running <= 1'b0;
      end else if (copy_start) begin
        copy_running      <= 1'b1;
        copy_read_address <= '0;
        copy_shift        <= site_shift;
      end else if (copy_running) begin
        copy_running      <= copy_read_address != 9'd511;
        copy_read_address <= copy_read_address + 9'd1;
      end

      copy_read_valid  <= copy_running && !abort;
      copy_read_site   <= copy_read_address[8:7];
      copy_data_valid  <= copy_read_valid && !abort;
      copy_data_site   <= copy_read_site;
      copy_round_valid <= copy_data_valid && !abort;
      for (int bank = 0; bank < 4; bank++) begin
        copy_round_shift[bank] <= copy_shift[4 * bank + int'(copy_data_site)];
      end
    end
  end

  // BANKS
  logic [3:0]        bank_enable;
  logic [3:0]        bank_read;
  logic [3:0]        bank_write;
  logic [3:0][8:0]   bank_address;
  logic [3:0][63:0]  bank_output;
  logic [3:0][63:0]  read_data;
  logic [63:0]       write_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic read_request;
    logic write_request;

    assign read_request  = (queued_valid && queued_site[3:2] == bank && !abort) || copy_running;
    assign write_request = add_valid && add_bank == bank && !abort;

    // bank controls from registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[bank]  <= 1'b0;
        bank_read[bank]    <= 1'b0;
        bank_write[bank]   <= 1'b0;
        bank_address[bank] <= '0;
      end else begin
        // single-port hazard check
        assert (!(bank_read[bank] && bank_write[bank]));
        bank_enable[bank] <= read_request || write_request;
        bank_read[bank]   <= read_request;
        bank_write[bank]  <= write_request;
        if (write_request) begin
          bank_address[bank] <= add_address;
        end else if (copy_running) begin
          bank_address[bank] <= copy_read_address;
        end else begin
          bank_address[bank] <= {queued_site[1:0], queued_bin};
        end
      end
    end

    sram_512x64 u_bank (
      .clk       (clk),
      .men       (bank_enable[bank] && !block_functional),
      .wen       (bank_write[bank]),
      .ren       (bank_read[bank]),
      .addr      (bank_address[bank]),
      .din       (write_data),
      .dout      (bank_output[bank]),
      .bist_en   (bist_enable),
      .bist_men  (bist_select[bank]),
      .bist_wen  (bist_write),
      .bist_ren  (bist_read),
      .bist_addr (bist_address),
      .bist_din  (bist_data),
      .bist_bm   (bist_mask)
    );

    // read register at the pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data[bank] <= '0;
      end else begin
        read_data[bank] <= bank_output[bank];
      end
    end
  end

  assign bist_read_data = read_data;

  // BANK MUX AND ADD
  logic [31:0] profile_i;
  logic [31:0] profile_q;
  logic [31:0] sum_i;
  logic [31:0] sum_q;

  // The bank word is taken whole, because Icarus takes no part select of read_data[bank].
  always_comb begin
    profile_i = '0;
    profile_q = '0;
    for (int bank = 0; bank < 4; bank++) begin
      {profile_q, profile_i} = {profile_q, profile_i} | ({64{add_select[bank]}} & read_data[bank]);
    end
  end

  prefix_adder u_adder_i (
    .augend (profile_i),
    .addend (32'(rotated_i)),
    .sum    (sum_i)
  );

  prefix_adder u_adder_q (
    .augend (profile_q),
    .addend (32'(rotated_q)),
    .sum    (sum_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= {sum_q, sum_i};
    end
  end

  // ROUND AND SATURATE
  logic [3:0][31:0] residual;

  for (genvar bank = 0; bank < 4; bank++) begin : g_round
    residual_rounding u_round_i (
      .profile  (read_data[bank][31:0]),
      .shift    (copy_round_shift[bank]),
      .residual (residual[bank][15:0])
    );

    residual_rounding u_round_q (
      .profile  (read_data[bank][63:32]),
      .shift    (copy_round_shift[bank]),
      .residual (residual[bank][31:16])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_write   <= 1'b0;
      copy_address <= 9'd511;
      copy_data    <= '0;
    end else begin
      copy_write <= copy_round_valid && !abort;
      copy_data  <= residual;
      if (copy_start) begin
        copy_address <= 9'd511;
      end else if (copy_round_valid) begin
        copy_address <= copy_address + 9'd1;
      end
    end
  end

  assign copy_done = copy_write && copy_address == 9'd511;

  // WRITE-BACK LATENCY
  // first update of each drain
  logic [7:0] writeback_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_cycles <= '0;
      perf_writeback   <= '0;
    end else begin
      if (read_valid && read_start) begin
        writeback_cycles <= 8'd1;
      end else if (writeback_cycles != 8'hFF) begin
        writeback_cycles <= writeback_cycles + 8'd1;
      end

      if (perf_clear) begin
        perf_writeback <= '0;
      end else if (write_valid && write_start && writeback_cycles > perf_writeback) begin
        perf_writeback <= writeback_cycles;
      end
    end
  end

endmodule
