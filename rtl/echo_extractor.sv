// Echo extractor: residual banks, peak scan and point-spread subtraction per site.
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

  // SITE CONTROL
  enum logic [2:0] {IDLE, START, SCAN, WAIT, SUBTRACT, DONE} state;

  logic [3:0]  site;
  logic [3:0]  site_bank;                  // one-hot residual bank of the site
  logic [2:0]  echoes;
  logic [2:0]  iteration_limit;
  logic [31:0] threshold_level;

  // BANK ACCESS
  logic [3:0]       bank_enable;
  logic             bank_read;
  logic             bank_write;
  logic [6:0]       address_bin;
  logic [31:0]      write_data;
  logic [3:0]       macro_enable;
  logic             macro_write;
  logic [8:0]       macro_address;
  logic [3:0][31:0] macro_data;
  logic [3:0][31:0] macro_dout;
  logic [3:0][31:0] read_data;             // at the macro pins
  logic [31:0]      site_word;

  // SCAN PIPELINE
  logic [4:1]  scan_valid;
  logic        last_scan_read;
  logic [31:0] squared_word;
  logic [14:0] square_high_i;
  logic [14:0] square_high_q;
  logic signed [15:0] cross_i;
  logic signed [15:0] cross_q;
  logic [15:0] square_low_i;
  logic [15:0] square_low_q;
  logic [31:0] candidate_word;
  logic [31:0] candidate_power;
  logic [6:0]  candidate_bin;

  // PEAK
  logic        take;
  logic        candidate_above;
  logic        scan_final;
  logic        final_above;
  logic [6:0]  final_bin;
  logic [31:0] best_power;
  logic [31:0] best_word;
  logic [15:0] next_i;                     // peak I as the argmax leaves it
  logic [6:0]  best_bin;
  logic        best_above;

  // SUBTRACTION
  logic        subtract_read;
  logic [2:1]  subtract_valid;
  logic [6:0]  subtract_bin;
  logic        final_write;
  logic [4:0]  sequence_tap;
  logic [6:0]  sequence_bin;
  logic        sequence_upper;
  logic        sequence_active;
  logic        run_end;
  logic [6:0]  lower_bin;
  logic [4:0]  lower_tap;
  logic [15:0] tap_value;
  logic signed [23:0] product_high;        // newest component
  logic signed [23:0] product_low;
  logic signed [23:0] earlier_high;        // I, one cycle older
  logic signed [23:0] earlier_low;

  // LATENCY MEASUREMENT
  logic        measuring;
  logic [7:0]  latency;

  function automatic logic [15:0] saturate (input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end else if (value[17]) begin
      return 16'h8000;
    end else begin
      return 16'h7fff;
    end
  endfunction

  assign site_bank = 4'b0001 << site[3:2];
  assign busy = state != IDLE;

  // RESIDUAL BANKS
  assign macro_write = copy_write || bank_write;
  assign macro_address = copy_write ? copy_address : {site[1:0], address_bin};

  for (genvar k = 0; k < 4; k++) begin : g_bank
    assign macro_enable[k] = !block_functional && (copy_write || bank_enable[k]);
    assign macro_data[k] = copy_write ? copy_data[k] : write_data;

    sram_512x32 u_bank (
      .clk       (clk),
      .men       (macro_enable[k]),
      .wen       (macro_write),
      .ren       (bank_read),
      .addr      (macro_address),
      .din       (macro_data[k]),
      .dout      (macro_dout[k]),
      .bist_en   (bist_enable),
      .bist_men  (bist_select[k]),
      .bist_wen  (bist_write),
      .bist_ren  (bist_read),
      .bist_addr (bist_address),
      .bist_din  (bist_data),
      .bist_bm   (bist_mask)
    );

    // The macro holds DOUT between reads, so the register follows it every cycle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data[k] <= '0;
      end else begin
        read_data[k] <= macro_dout[k];
      end
    end

    // single port hazard
    assert property (@(posedge clk) disable iff (!rst_n) !(macro_enable[k] && macro_write && bank_read));
  end

  assign bist_read_data = read_data;
  assign site_word = read_data[site[3:2]];

  // SITE SEQUENCE
  assign last_scan_read = state == SCAN && address_bin == 7'd127;
  assign subtract_read = state == SUBTRACT && bank_read;
  assign final_write = bank_write && !sequence_active && subtract_valid == 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      site <= '0;
      echoes <= '0;
      iteration_limit <= '0;
      threshold_level <= '0;
      bank_enable <= '0;
      bank_read <= 1'b0;
      bank_write <= 1'b0;
      address_bin <= '0;
      echo_valid <= 1'b0;
      site_done <= 1'b0;
    end else if (abort) begin
      state <= IDLE;
      bank_enable <= '0;
      bank_read <= 1'b0;
      bank_write <= 1'b0;
      echo_valid <= 1'b0;
      site_done <= 1'b0;
    end else begin
      bank_enable <= '0;
      bank_read <= 1'b0;
      bank_write <= 1'b0;
      echo_valid <= 1'b0;
      site_done <= 1'b0;

      unique case (state)
        IDLE: begin
          if (extract_start) begin
            site <= '0;
            state <= START;
          end
        end

        START: begin
          echoes <= '0;
          threshold_level <= threshold;
          iteration_limit <= iteration_max;
          if (site_enable[site]) begin
            state <= SCAN;
            bank_enable <= site_bank;
            bank_read <= 1'b1;
            address_bin <= '0;
          end else if (site == 4'd15) begin
            state <= IDLE;
          end else begin
            site <= site + 4'd1;
          end
        end

        SCAN: begin
          if (address_bin == 7'd127) begin
            state <= WAIT;
          end else begin
            bank_enable <= site_bank;
            bank_read <= 1'b1;
            address_bin <= address_bin + 7'd1;
          end
        end

        WAIT: begin
          if (scan_final && final_above) begin
            state <= SUBTRACT;
            echo_valid <= 1'b1;
            bank_enable <= site_bank;
            bank_read <= 1'b1;
            address_bin <= final_bin;
          end else if (scan_final) begin
            state <= DONE;
            site_done <= 1'b1;
          end
        end

        SUBTRACT: begin
          if (echo_valid) begin
            echoes <= echoes + 3'd1;
          end

          // reads and writes alternate
          if (subtract_valid[1] && sequence_active) begin
            bank_enable <= site_bank;
            bank_read <= 1'b1;
            address_bin <= sequence_bin;
          end
          if (subtract_valid[2]) begin
            bank_enable <= site_bank;
            bank_write <= 1'b1;
            address_bin <= subtract_bin;
          end

          // next iteration or site end
          if (final_write && echoes == iteration_limit) begin
            state <= DONE;
            site_done <= 1'b1;
          end else if (final_write) begin
            state <= SCAN;
            bank_enable <= site_bank;
            bank_read <= 1'b1;
            address_bin <= '0;
          end
        end

        DONE: begin
          if (site == 4'd15) begin
            state <= IDLE;
          end else begin
            site <= site + 4'd1;
            state <= START;
          end
        end

      endcase
    end
  end

  assign echo_site = site;
  assign echo_index = echoes[1:0];
  assign echo_bin = best_bin;
  assign echo_i = best_word[15:0];
  assign echo_q = best_word[31:16];
  assign echo_power = best_power;
  assign site_done_site = site;
  assign site_done_echoes = echoes;

  // POWER, FIRST STAGE
  logic signed [7:0] high_i;
  logic signed [7:0] high_q;
  logic [7:0]        low_i;
  logic [7:0]        low_q;
  logic signed [8:0] low_signed_i;
  logic signed [8:0] low_signed_q;

  assign high_i = site_word[15:8];
  assign high_q = site_word[31:24];
  assign low_i = site_word[7:0];
  assign low_q = site_word[23:16];
  assign low_signed_i = {1'b0, low_i};
  assign low_signed_q = {1'b0, low_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      squared_word <= '0;
      square_high_i <= '0;
      square_high_q <= '0;
      cross_i <= '0;
      cross_q <= '0;
      square_low_i <= '0;
      square_low_q <= '0;
    end else begin
      squared_word <= site_word;
      square_high_i <= high_i * high_i;
      square_high_q <= high_q * high_q;
      cross_i <= high_i * low_signed_i;
      cross_q <= high_q * low_signed_q;
      square_low_i <= low_i * low_i;
      square_low_q <= low_q * low_q;
    end
  end

  // POWER, SECOND STAGE
  logic [15:0]        high_sum;
  logic signed [16:0] cross_sum;
  logic [16:0]        low_sum;

  assign high_sum = square_high_i + square_high_q;
  assign cross_sum = cross_i + cross_q;
  assign low_sum = square_low_i + square_low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_word <= '0;
      candidate_power <= '0;
    end else begin
      candidate_word <= squared_word;
      candidate_power <= {high_sum, 16'b0} + {{6{cross_sum[16]}}, cross_sum, 9'b0} + {15'b0, low_sum};
    end
  end

  // ARGMAX
  assign take = candidate_bin == 7'd0 || candidate_power > best_power;
  assign candidate_above = candidate_power >= threshold_level;
  assign scan_final = scan_valid[4] && candidate_bin == 7'd127;
  assign final_above = take ? candidate_above : best_above;
  assign final_bin = take ? candidate_bin : best_bin;
  assign next_i = scan_valid[4] && take ? candidate_word[15:0] : best_word[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= '0;
      candidate_bin <= '0;
      best_power <= '0;
      best_word <= '0;
      best_bin <= '0;
      best_above <= 1'b0;
    end else if (abort) begin
      scan_valid <= '0;
      candidate_bin <= '0;
    end else begin
      scan_valid <= {scan_valid[3:1], state == SCAN};
      if (scan_valid[4]) begin
        candidate_bin <= candidate_bin + 7'd1;
      end
      if (scan_valid[4] && take) begin
        best_power <= candidate_power;
        best_word <= candidate_word;
        best_bin <= candidate_bin;
        best_above <= candidate_above;
      end
    end
  end

  // SUBTRACTION WINDOW
  // The window runs from the peak up to bin peak + 8, then from bin peak - 8 up to
  // the peak, so the first read needs no tap lookup and always uses the centre tap.
  assign run_end = sequence_upper ? (sequence_tap == 5'd16 || sequence_bin == 7'd127) : sequence_tap == 5'd7;
  assign lower_bin = best_bin < 7'd8 ? 7'd0 : best_bin - 7'd8;
  assign lower_tap = best_bin < 7'd8 ? 5'd8 - {1'b0, best_bin[3:0]} : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_tap <= 5'd8;
      sequence_bin <= '0;
      sequence_upper <= 1'b0;
      sequence_active <= 1'b0;
      subtract_valid <= '0;
      subtract_bin <= '0;
    end else if (abort) begin
      sequence_tap <= 5'd8;
      sequence_active <= 1'b0;
      subtract_valid <= '0;
    end else begin
      subtract_valid <= {subtract_valid[1], subtract_read};
      if (state == WAIT && scan_final && final_above) begin
        sequence_bin <= final_bin;
        sequence_upper <= 1'b1;
        sequence_active <= 1'b1;
      end
      if (subtract_read) begin
        subtract_bin <= address_bin;
      end
      if (subtract_read && !run_end) begin
        sequence_tap <= sequence_tap + 5'd1;
        sequence_bin <= sequence_bin + 7'd1;
      end else if (subtract_read && sequence_upper && best_bin != 7'd0) begin
        sequence_upper <= 1'b0;
        sequence_tap <= lower_tap;
        sequence_bin <= lower_bin;
      end else if (subtract_read) begin
        sequence_tap <= 5'd8;
        sequence_active <= 1'b0;
      end
    end
  end

  // SUBTRACTION PRODUCT
  // One multiplier pair serves both components, I in the read cycle and Q in the cycle
  // after, so both products of a bin are registered when its read data arrives.
  logic signed [15:0] multiplicand;
  logic signed [7:0]  tap_high;
  logic signed [8:0]  tap_low;

  assign tap_high = tap_value[15:8];
  assign tap_low = {1'b0, tap_value[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_value <= '0;
      multiplicand <= '0;
      product_high <= '0;
      product_low <= '0;
      earlier_high <= '0;
      earlier_low <= '0;
    end else begin
      tap_value <= psf[sequence_tap];
      multiplicand <= subtract_read ? best_word[31:16] : next_i;
      product_high <= multiplicand * tap_high;
      product_low <= multiplicand * tap_low;
      earlier_high <= product_high;
      earlier_low <= product_low;
    end
  end

  // SUBTRACTION RESULT
  // R - ((A * psf + 16384) >>> 15) is taken as (R * 2^15 - A * psf + 16383) >>> 15,
  // which is the same integer and needs a single carry chain.
  logic [32:0] remainder_i;
  logic [32:0] remainder_q;

  assign remainder_i = {{2{site_word[15]}}, site_word[15:0], 15'b0}
                     - {earlier_high[23], earlier_high, 8'b0}
                     - {{9{earlier_low[23]}}, earlier_low}
                     + 33'd16383;
  assign remainder_q = {{2{site_word[31]}}, site_word[31:16], 15'b0}
                     - {product_high[23], product_high, 8'b0}
                     - {{9{product_low[23]}}, product_low}
                     + 33'd16383;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= {saturate(remainder_q[32:15]), saturate(remainder_i[32:15])};
    end
  end

  // ITERATION LATENCY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      latency <= '0;
      perf_extract <= '0;
    end else begin
      if (abort) begin
        measuring <= 1'b0;
      end else if (last_scan_read) begin
        measuring <= 1'b1;
        latency <= 8'd1;
      end else if (measuring && bank_write) begin
        measuring <= 1'b0;
      end else if (measuring) begin
        latency <= latency + 8'd1;
      end

      if (perf_clear) begin
        perf_extract <= measuring && bank_write ? latency : 8'd0;
      end else if (measuring && bank_write && latency > perf_extract) begin
        perf_extract <= latency;
      end
    end
  end

  // no copy pass over a running extraction
  assert property (@(posedge clk) disable iff (!rst_n) !(copy_write && state != IDLE));

endmodule
