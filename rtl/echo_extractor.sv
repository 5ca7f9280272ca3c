// Echo extractor: residual banks, peak scan and point-spread subtraction per site.
module echo_extractor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  enum logic [2:0] {IDLE, START, SCAN, WAIT, SUBTRACT, DONE} state, state_next;

  logic [3:0]  site;
  logic [3:0]  site_next;
  logic [3:0]  site_bank;                  // one-hot residual bank of the site
  logic [3:0]  word_select;                // site_bank held in a register of its own for the read mux
  logic [2:0]  echoes;
  logic [2:0]  echoes_next;
  logic [2:0]  iteration_limit;
  logic [2:0]  iteration_limit_next;
  logic [31:0] threshold_level;
  logic [31:0] threshold_level_next;
  logic        echo_valid_next;
  logic        site_done_next;

  // BANK ACCESS
  logic [3:0]       bank_enable;
  logic [3:0]       bank_enable_next;
  logic             bank_read;
  logic             bank_read_next;
  logic             bank_write;
  logic             bank_write_next;
  logic [6:0]       address_bin;
  logic [6:0]       address_bin_next;
  logic [31:0]      write_data;
  logic [31:0]      write_data_next;
  logic [3:0]       macro_enable;
  logic             macro_write;
  logic [8:0]       macro_address;
  logic [3:0][31:0] macro_data;
  logic [3:0][31:0] macro_dout;
  logic [3:0][31:0] read_data;             // at the macro pins
  logic [31:0]      site_word;

  // SCAN PIPELINE
  logic [4:1]  scan_valid;
  logic [4:1]  scan_valid_next;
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
  logic [6:0]  candidate_bin_next;

  // PEAK
  logic        take;
  logic        candidate_above;
  logic        scan_final;
  logic        final_above;
  logic [6:0]  final_bin;
  logic [31:0] best_power;
  logic [31:0] best_power_next;
  logic [31:0] best_word;
  logic [31:0] best_word_next;
  logic [15:0] next_i;                     // peak I as the argmax leaves it
  logic [6:0]  best_bin;
  logic [6:0]  best_bin_next;
  logic        best_above;
  logic        best_above_next;

  // SUBTRACTION
  logic        subtract_read;
  logic [2:1]  subtract_valid;
  logic [2:1]  subtract_valid_next;
  logic [6:0]  subtract_bin;
  logic [6:0]  subtract_bin_next;
  logic        final_write;
  logic [4:0]  sequence_tap;
  logic [4:0]  sequence_tap_next;
  logic [6:0]  sequence_bin;
  logic [6:0]  sequence_bin_next;
  logic        sequence_upper;
  logic        sequence_upper_next;
  logic        sequence_active;
  logic        sequence_active_next;
  logic        run_end;
  logic [6:0]  lower_bin;
  logic [4:0]  lower_tap;
  logic [15:0] tap_value;
  logic [15:0] tap_next;
  logic signed [23:0] product_high;        // newest component
  logic signed [23:0] product_low;
  logic signed [23:0] earlier_high;        // I, one cycle older
  logic signed [23:0] earlier_low;

  // LATENCY MEASUREMENT
  logic        measuring;
  logic        measuring_next;
  logic [7:0]  latency;
  logic [7:0]  latency_next;
  logic [7:0]  perf_extract_next;

  // CLOCK GATES
  logic [3:0]  read_enable;
  logic [3:0]  read_clock;
  logic [3:0]  read_update;                // a read reached the macro
  logic        control_enable;
  logic        control_clock;
  logic        square_enable;
  logic        square_clock;
  logic        candidate_enable;
  logic        candidate_clock;
  logic        argmax_enable;
  logic        argmax_clock;
  logic        sequence_enable;
  logic        sequence_clock;
  logic        tap_enable;
  logic        tap_clock;
  logic        multiplicand_enable;
  logic        multiplicand_clock;
  logic        product_enable;
  logic        product_clock;
  logic        earlier_enable;
  logic        earlier_clock;
  logic        result_enable;
  logic        result_clock;
  logic        latency_enable;
  logic        latency_clock;

  // STAGE INPUT FLAGS
  logic        word_changed;
  logic        square_changed;
  logic        operand_changed;
  logic        factor_changed;
  logic        product_changed;
  logic        remainder_changed;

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

  // Every gate enable also holds the gate open in reset. A two-state simulation that starts
  // in reset sees no reset edge, and the gated registers would keep their start values.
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

    // The macro changes DOUT only on a read, functional or BIST, so the register follows it in
    // the cycle after one. The flag resets high because DOUT is not reset and the first edge
    // after reset must still take it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_update[k] <= 1'b1;
      end else begin
        read_update[k] <= (macro_enable[k] && bank_read) || (bist_select[k] && bist_read);
      end
    end

    assign read_enable[k] = read_update[k] || !rst_n;

    clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_enable[k]),
      .scan_en   (scan_en),
      .gated_clk (read_clock[k])
    );

    logic [31:0] bank_data;

    always_ff @(posedge read_clock[k] or negedge rst_n) begin
      if (!rst_n) begin
        bank_data <= '0;
      end else begin
        bank_data <= macro_dout[k];
      end
    end

    assign read_data[k] = bank_data;

    // single port hazard
    assert property (@(posedge clk) disable iff (!rst_n) !(macro_enable[k] && macro_write && bank_read));

    // closed gate misses no read
    assert property (@(posedge clk) disable iff (!rst_n) read_enable[k] || macro_dout[k] == read_data[k]);
  end

  assign bist_read_data = read_data;
  // The read mux takes its one-hot select from a register of its own, so that the site counter's decode and
  // fan-out stay off the path into the squares.
  always_comb begin
    site_word = '0;
    for (int k = 0; k < 4; k++) begin
      site_word = site_word | (read_data[k] & {32{word_select[k]}});
    end
  end

  // SITE SEQUENCE
  assign last_scan_read = state == SCAN && address_bin == 7'd127;
  assign subtract_read = state == SUBTRACT && bank_read;
  assign final_write = bank_write && !sequence_active && subtract_valid == 2'b00;

  always_comb begin
    state_next = state;
    site_next = site;
    echoes_next = echoes;
    iteration_limit_next = iteration_limit;
    threshold_level_next = threshold_level;
    bank_enable_next = '0;
    bank_read_next = 1'b0;
    bank_write_next = 1'b0;
    address_bin_next = address_bin;
    echo_valid_next = 1'b0;
    site_done_next = 1'b0;

    if (abort) begin
      state_next = IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (extract_start) begin
            site_next = '0;
            state_next = START;
          end
        end

        START: begin
          echoes_next = '0;
          threshold_level_next = threshold;
          iteration_limit_next = iteration_max;
          if (site_enable[site]) begin
            state_next = SCAN;
            bank_enable_next = site_bank;
            bank_read_next = 1'b1;
            address_bin_next = '0;
          end else if (site == 4'd15) begin
            state_next = IDLE;
          end else begin
            site_next = site + 4'd1;
          end
        end

        SCAN: begin
          if (address_bin == 7'd127) begin
            state_next = WAIT;
          end else begin
            bank_enable_next = site_bank;
            bank_read_next = 1'b1;
            address_bin_next = address_bin + 7'd1;
          end
        end

        WAIT: begin
          if (scan_final && final_above) begin
            state_next = SUBTRACT;
            echo_valid_next = 1'b1;
            bank_enable_next = site_bank;
            bank_read_next = 1'b1;
            address_bin_next = final_bin;
          end else if (scan_final) begin
            state_next = DONE;
            site_done_next = 1'b1;
          end
        end

        SUBTRACT: begin
          if (echo_valid) begin
            echoes_next = echoes + 3'd1;
          end

          // reads and writes alternate
          if (subtract_valid[1] && sequence_active) begin
            bank_enable_next = site_bank;
            bank_read_next = 1'b1;
            address_bin_next = sequence_bin;
          end
          if (subtract_valid[2]) begin
            bank_enable_next = site_bank;
            bank_write_next = 1'b1;
            address_bin_next = subtract_bin;
          end

          // next iteration or site end
          if (final_write && echoes == iteration_limit) begin
            state_next = DONE;
            site_done_next = 1'b1;
          end else if (final_write) begin
            state_next = SCAN;
            bank_enable_next = site_bank;
            bank_read_next = 1'b1;
            address_bin_next = '0;
          end
        end

        DONE: begin
          if (site == 4'd15) begin
            state_next = IDLE;
          end else begin
            site_next = site + 4'd1;
            state_next = START;
          end
        end

      endcase
    end
  end

  // Every pulse is already low in IDLE, so an abort there changes nothing and the gate
  // opens only for a start.
  assign control_enable = state != IDLE || extract_start || !rst_n;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      site <= '0;
      word_select <= 4'b0001;
      echoes <= '0;
      iteration_limit <= '0;
      threshold_level <= '0;
      bank_enable <= '0;
      bank_read <= 1'b0;
      bank_write <= 1'b0;
      address_bin <= '0;
      echo_valid <= 1'b0;
      site_done <= 1'b0;
    end else begin
      state <= state_next;
      site <= site_next;
      word_select <= 4'b0001 << site_next[3:2];
      echoes <= echoes_next;
      iteration_limit <= iteration_limit_next;
      threshold_level <= threshold_level_next;
      bank_enable <= bank_enable_next;
      bank_read <= bank_read_next;
      bank_write <= bank_write_next;
      address_bin <= address_bin_next;
      echo_valid <= echo_valid_next;
      site_done <= site_done_next;
    end
  end

  // closed gate holds the sequence
  assert property (@(posedge clk) disable iff (!rst_n) control_enable ||
    {state_next, site_next, echoes_next, iteration_limit_next, threshold_level_next, bank_enable_next,
     bank_read_next, bank_write_next, address_bin_next, echo_valid_next, site_done_next} ==
    {state, site, echoes, iteration_limit, threshold_level, bank_enable,
     bank_read, bank_write, address_bin, echo_valid, site_done});

  // read mux select follows the site
  assert property (@(posedge clk) disable iff (!rst_n) word_select == site_bank);

  assign echo_site = site;
  assign echo_index = echoes[1:0];
  assign echo_bin = best_bin;
  assign echo_i = best_word[15:0];
  assign echo_q = best_word[31:16];
  assign echo_power = best_power;
  assign site_done_site = site;
  assign site_done_echoes = echoes;

  // STAGE INPUT FLAGS
  // A pipeline stage loads every cycle, so its gate may close only when none of its inputs
  // changed at the last edge. Each flag is set in the cycle after a source group's gate was
  // open, and resets high so that every stage also loads on the first edge after reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_changed <= 1'b1;
      square_changed <= 1'b1;
      operand_changed <= 1'b1;
      factor_changed <= 1'b1;
      product_changed <= 1'b1;
      remainder_changed <= 1'b1;
    end else begin
      word_changed <= |read_enable || control_enable;
      square_changed <= square_enable;
      operand_changed <= control_enable || argmax_enable || candidate_enable;
      factor_changed <= multiplicand_enable || tap_enable;
      product_changed <= product_enable;
      remainder_changed <= product_enable || earlier_enable;
    end
  end

  // POWER, FIRST STAGE
  logic signed [7:0] high_i;
  logic signed [7:0] high_q;
  logic [7:0]        low_i;
  logic [7:0]        low_q;
  logic signed [8:0] low_signed_i;
  logic signed [8:0] low_signed_q;
  logic [14:0]        square_high_i_next;
  logic [14:0]        square_high_q_next;
  logic signed [15:0] cross_i_next;
  logic signed [15:0] cross_q_next;
  logic [15:0]        square_low_i_next;
  logic [15:0]        square_low_q_next;

  assign high_i = site_word[15:8];
  assign high_q = site_word[31:24];
  assign low_i = site_word[7:0];
  assign low_q = site_word[23:16];
  assign low_signed_i = {1'b0, low_i};
  assign low_signed_q = {1'b0, low_q};
  assign square_high_i_next = high_i * high_i;
  assign square_high_q_next = high_q * high_q;
  assign cross_i_next = high_i * low_signed_i;
  assign cross_q_next = high_q * low_signed_q;
  assign square_low_i_next = low_i * low_i;
  assign square_low_q_next = low_q * low_q;

  assign square_enable = word_changed || !rst_n;

  clock_gate u_square_gate (
    .clk       (clk),
    .enable    (square_enable),
    .scan_en   (scan_en),
    .gated_clk (square_clock)
  );

  always_ff @(posedge square_clock or negedge rst_n) begin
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
      square_high_i <= square_high_i_next;
      square_high_q <= square_high_q_next;
      cross_i <= cross_i_next;
      cross_q <= cross_q_next;
      square_low_i <= square_low_i_next;
      square_low_q <= square_low_q_next;
    end
  end

  // closed gate holds the first stage
  assert property (@(posedge clk) disable iff (!rst_n) square_enable ||
    {site_word, square_high_i_next, square_high_q_next, cross_i_next, cross_q_next, square_low_i_next, square_low_q_next} ==
    {squared_word, square_high_i, square_high_q, cross_i, cross_q, square_low_i, square_low_q});

  // POWER, SECOND STAGE
  logic [15:0]        high_sum;
  logic signed [16:0] cross_sum;
  logic [16:0]        low_sum;
  logic [31:0]        candidate_power_next;

  assign high_sum = square_high_i + square_high_q;
  assign cross_sum = cross_i + cross_q;
  assign low_sum = square_low_i + square_low_q;
  assign candidate_power_next = {high_sum, 16'b0} + {{6{cross_sum[16]}}, cross_sum, 9'b0} + {15'b0, low_sum};

  assign candidate_enable = square_changed || !rst_n;

  clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (candidate_enable),
    .scan_en   (scan_en),
    .gated_clk (candidate_clock)
  );

  always_ff @(posedge candidate_clock or negedge rst_n) begin
    if (!rst_n) begin
      candidate_word <= '0;
      candidate_power <= '0;
    end else begin
      candidate_word <= squared_word;
      candidate_power <= candidate_power_next;
    end
  end

  // closed gate holds the second stage
  assert property (@(posedge clk) disable iff (!rst_n) candidate_enable ||
    {squared_word, candidate_power_next} == {candidate_word, candidate_power});

  // ARGMAX
  assign take = candidate_bin == 7'd0 || candidate_power > best_power;
  assign candidate_above = candidate_power >= threshold_level;
  assign scan_final = scan_valid[4] && candidate_bin == 7'd127;
  assign final_above = take ? candidate_above : best_above;
  assign final_bin = take ? candidate_bin : best_bin;
  assign next_i = scan_valid[4] && take ? candidate_word[15:0] : best_word[15:0];

  always_comb begin
    scan_valid_next = {scan_valid[3:1], state == SCAN};
    candidate_bin_next = candidate_bin;
    best_power_next = best_power;
    best_word_next = best_word;
    best_bin_next = best_bin;
    best_above_next = best_above;

    if (abort) begin
      scan_valid_next = '0;
      candidate_bin_next = '0;
    end else begin
      if (scan_valid[4]) begin
        candidate_bin_next = candidate_bin + 7'd1;
      end
      if (scan_valid[4] && take) begin
        best_power_next = candidate_power;
        best_word_next = candidate_word;
        best_bin_next = candidate_bin;
        best_above_next = candidate_above;
      end
    end
  end

  // The bin count wraps to zero after the 128 bins of a scan, so an abort outside a scan
  // changes nothing here.
  assign argmax_enable = state == SCAN || scan_valid != '0 || !rst_n;

  clock_gate u_argmax_gate (
    .clk       (clk),
    .enable    (argmax_enable),
    .scan_en   (scan_en),
    .gated_clk (argmax_clock)
  );

  always_ff @(posedge argmax_clock or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid <= '0;
      candidate_bin <= '0;
      best_power <= '0;
      best_word <= '0;
      best_bin <= '0;
      best_above <= 1'b0;
    end else begin
      scan_valid <= scan_valid_next;
      candidate_bin <= candidate_bin_next;
      best_power <= best_power_next;
      best_word <= best_word_next;
      best_bin <= best_bin_next;
      best_above <= best_above_next;
    end
  end

  // closed gate holds the argmax
  assert property (@(posedge clk) disable iff (!rst_n) argmax_enable ||
    {scan_valid_next, candidate_bin_next, best_power_next, best_word_next, best_bin_next, best_above_next} ==
    {scan_valid, candidate_bin, best_power, best_word, best_bin, best_above});

  // SUBTRACTION WINDOW
  // The window runs from the peak up to bin peak + 8, then from bin peak - 8 up to
  // the peak, so the first read needs no tap lookup and always uses the centre tap.
  assign run_end = sequence_upper ? (sequence_tap == 5'd16 || sequence_bin == 7'd127) : sequence_tap == 5'd7;
  assign lower_bin = best_bin < 7'd8 ? 7'd0 : best_bin - 7'd8;
  assign lower_tap = best_bin < 7'd8 ? 5'd8 - {1'b0, best_bin[3:0]} : 5'd0;

  always_comb begin
    sequence_tap_next = sequence_tap;
    sequence_bin_next = sequence_bin;
    sequence_upper_next = sequence_upper;
    sequence_active_next = sequence_active;
    subtract_valid_next = {subtract_valid[1], subtract_read};
    subtract_bin_next = subtract_bin;

    if (abort) begin
      sequence_tap_next = 5'd8;
      sequence_active_next = 1'b0;
      subtract_valid_next = '0;
    end else begin
      if (state == WAIT && scan_final && final_above) begin
        sequence_bin_next = final_bin;
        sequence_upper_next = 1'b1;
        sequence_active_next = 1'b1;
      end
      if (subtract_read) begin
        subtract_bin_next = address_bin;
      end
      if (subtract_read && !run_end) begin
        sequence_tap_next = sequence_tap + 5'd1;
        sequence_bin_next = sequence_bin + 7'd1;
      end else if (subtract_read && sequence_upper && best_bin != 7'd0) begin
        sequence_upper_next = 1'b0;
        sequence_tap_next = lower_tap;
        sequence_bin_next = lower_bin;
      end else if (subtract_read) begin
        sequence_tap_next = 5'd8;
        sequence_active_next = 1'b0;
      end
    end
  end

  // SUBTRACT is left only with the window idle, at its centre tap and with no read in
  // flight, so an abort or a cycle outside WAIT and SUBTRACT changes nothing here.
  assign sequence_enable = state == WAIT || state == SUBTRACT || !rst_n;

  clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (sequence_enable),
    .scan_en   (scan_en),
    .gated_clk (sequence_clock)
  );

  always_ff @(posedge sequence_clock or negedge rst_n) begin
    if (!rst_n) begin
      sequence_tap <= 5'd8;
      sequence_bin <= '0;
      sequence_upper <= 1'b0;
      sequence_active <= 1'b0;
      subtract_valid <= '0;
      subtract_bin <= '0;
    end else begin
      sequence_tap <= sequence_tap_next;
      sequence_bin <= sequence_bin_next;
      sequence_upper <= sequence_upper_next;
      sequence_active <= sequence_active_next;
      subtract_valid <= subtract_valid_next;
      subtract_bin <= subtract_bin_next;
    end
  end

  // closed gate holds the window
  assert property (@(posedge clk) disable iff (!rst_n) sequence_enable ||
    {sequence_tap_next, sequence_bin_next, sequence_upper_next, sequence_active_next, subtract_valid_next, subtract_bin_next} ==
    {sequence_tap, sequence_bin, sequence_upper, sequence_active, subtract_valid, subtract_bin});

  // SUBTRACTION PRODUCT
  // One multiplier pair serves both components, I in the read cycle and Q in the cycle
  // after, so both products of a bin are registered when its read data arrives.
  logic signed [15:0] multiplicand;
  logic signed [15:0] multiplicand_next;
  logic signed [7:0]  tap_high;
  logic signed [8:0]  tap_low;
  logic signed [23:0] product_high_next;
  logic signed [23:0] product_low_next;

  assign tap_high = tap_value[15:8];
  assign tap_low = {1'b0, tap_value[7:0]};
  assign tap_next = psf[sequence_tap];
  assign multiplicand_next = subtract_read ? best_word[31:16] : next_i;
  assign product_high_next = multiplicand * tap_high;
  assign product_low_next = multiplicand * tap_low;

  // The point-spread taps are software registers that may change at any time, so the tap
  // gate compares the selected tap with the held one instead of following the window.
  assign tap_enable = tap_next != tap_value || !rst_n;

  clock_gate u_tap_gate (
    .clk       (clk),
    .enable    (tap_enable),
    .scan_en   (scan_en),
    .gated_clk (tap_clock)
  );

  always_ff @(posedge tap_clock or negedge rst_n) begin
    if (!rst_n) begin
      tap_value <= '0;
    end else begin
      tap_value <= tap_next;
    end
  end

  assign multiplicand_enable = operand_changed || !rst_n;

  clock_gate u_multiplicand_gate (
    .clk       (clk),
    .enable    (multiplicand_enable),
    .scan_en   (scan_en),
    .gated_clk (multiplicand_clock)
  );

  always_ff @(posedge multiplicand_clock or negedge rst_n) begin
    if (!rst_n) begin
      multiplicand <= '0;
    end else begin
      multiplicand <= multiplicand_next;
    end
  end

  assign product_enable = factor_changed || !rst_n;

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (product_enable),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  always_ff @(posedge product_clock or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '0;
      product_low <= '0;
    end else begin
      product_high <= product_high_next;
      product_low <= product_low_next;
    end
  end

  assign earlier_enable = product_changed || !rst_n;

  clock_gate u_earlier_gate (
    .clk       (clk),
    .enable    (earlier_enable),
    .scan_en   (scan_en),
    .gated_clk (earlier_clock)
  );

  always_ff @(posedge earlier_clock or negedge rst_n) begin
    if (!rst_n) begin
      earlier_high <= '0;
      earlier_low <= '0;
    end else begin
      earlier_high <= product_high;
      earlier_low <= product_low;
    end
  end

  // closed gates hold the product pipeline
  assert property (@(posedge clk) disable iff (!rst_n) tap_enable || tap_next == tap_value);
  assert property (@(posedge clk) disable iff (!rst_n) multiplicand_enable || multiplicand_next == multiplicand);
  assert property (@(posedge clk) disable iff (!rst_n) product_enable ||
    {product_high_next, product_low_next} == {product_high, product_low});
  assert property (@(posedge clk) disable iff (!rst_n) earlier_enable ||
    {product_high, product_low} == {earlier_high, earlier_low});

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
  assign write_data_next = {saturate(remainder_q[32:15]), saturate(remainder_i[32:15])};

  assign result_enable = word_changed || remainder_changed || !rst_n;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_enable),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= write_data_next;
    end
  end

  // closed gate holds the result
  assert property (@(posedge clk) disable iff (!rst_n) result_enable || write_data_next == write_data);

  // ITERATION LATENCY
  always_comb begin
    measuring_next = measuring;
    latency_next = latency;
    perf_extract_next = perf_extract;

    if (abort) begin
      measuring_next = 1'b0;
    end else if (last_scan_read) begin
      measuring_next = 1'b1;
      latency_next = 8'd1;
    end else if (measuring && bank_write) begin
      measuring_next = 1'b0;
    end else if (measuring) begin
      latency_next = latency + 8'd1;
    end

    if (perf_clear) begin
      perf_extract_next = measuring && bank_write ? latency : 8'd0;
    end else if (measuring && bank_write && latency > perf_extract) begin
      perf_extract_next = latency;
    end
  end

  // A scan without an echo leaves the count running until the next write, so the gate
  // stays open for as long as a measurement is open.
  assign latency_enable = measuring || last_scan_read || perf_clear || !rst_n;

  clock_gate u_latency_gate (
    .clk       (clk),
    .enable    (latency_enable),
    .scan_en   (scan_en),
    .gated_clk (latency_clock)
  );

  always_ff @(posedge latency_clock or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      latency <= '0;
      perf_extract <= '0;
    end else begin
      measuring <= measuring_next;
      latency <= latency_next;
      perf_extract <= perf_extract_next;
    end
  end

  // closed gate holds the measurement
  assert property (@(posedge clk) disable iff (!rst_n) latency_enable ||
    {measuring_next, latency_next, perf_extract_next} == {measuring, latency, perf_extract});

  // no copy pass over a running extraction
  assert property (@(posedge clk) disable iff (!rst_n) !(copy_write && state != IDLE));

endmodule
