// Site tracker: per-site delay and Doppler loops and one report record per extracted site.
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

  // UPDATE CONTROL
  enum logic [2:0] {IDLE, WAIT, READ, APPLY, STORE, CHECK, WORDS, PUBLISH} state, state_next;

  logic [3:0]  pending_site;
  logic [3:0]  pending_site_next;
  logic [2:0]  pending_echoes;
  logic [2:0]  pending_echoes_next;
  logic [2:0]  record_word;
  logic [2:0]  record_word_next;
  logic        report_overflow_next;
  logic        report_drop_next;
  logic        site_event;
  logic        other_write;
  logic        storing;
  logic        control_enable;
  logic        control_clock;

  // ECHO CAPTURE
  logic [3:0][6:0]  echo_bins;
  logic [3:0][23:0] echo_levels;           // power[31:8]
  logic [3:0]       echo_store;
  logic [3:0]       echo_clock;
  logic             cordic_running;
  logic [15:0]      peak_angle;

  // LOOP STATE
  logic [15:0]       lock;
  logic [15:0][15:0] peak_phase;           // angle of the last update
  logic [15:0]       site_select;
  logic [15:0]       estimate_select;
  logic [15:0]       delay_store;
  logic [15:0]       doppler_store;
  logic [15:0]       delay_clock;
  logic [15:0]       doppler_clock;
  logic [15:0]       store_delay;
  logic [15:0]       store_estimate;
  logic              store_lock;

  // UPDATE ARITHMETIC
  logic [15:0]        record_delay;
  logic [15:0]        record_delay_next;
  logic [15:0]        record_estimate;
  logic [15:0]        record_estimate_next;
  logic               record_lock;
  logic               record_lock_next;
  logic signed [16:0] delay_error;
  logic signed [16:0] delay_error_next;
  logic [15:0]        phase_error;
  logic [15:0]        phase_error_next;
  logic               record_enable;
  logic               record_clock;
  logic signed [16:0] delay_step;
  logic signed [19:0] scaled_error;
  logic signed [19:0] doppler_step;
  logic [20:0]        estimate_sum;
  logic [15:0]        estimate_next;
  logic [15:0]        main_delay;

  assign busy = state != IDLE;

  // ECHOES OF THE SITE
  // Every gate enable also holds the gate open in reset. A two-state simulation that starts
  // in reset sees no reset edge, and the gated registers would keep their start values.
  assign echo_store = {4{echo_valid}} & (4'b0001 << echo_index);

  for (genvar e = 0; e < 4; e++) begin : g_echo
    clock_gate u_echo_gate (
      .clk       (clk),
      .enable    (echo_store[e] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (echo_clock[e])
    );

    logic [6:0]  slot_bin;
    logic [23:0] slot_level;

    always_ff @(posedge echo_clock[e] or negedge rst_n) begin
      if (!rst_n) begin
        slot_bin <= '0;
        slot_level <= '0;
      end else begin
        slot_bin <= echo_bin;
        slot_level <= echo_power[31:8];
      end
    end

    assign echo_bins[e] = slot_bin;
    assign echo_levels[e] = slot_level;
  end

  phase_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .abort   (abort),
    .start   (echo_valid && echo_index == 2'd0),
    .value_i (echo_i),
    .value_q (echo_q),
    .running (cordic_running),
    .angle   (peak_angle)
  );

  // UPDATE AND RECORD SEQUENCE
  // A reset or a software write that reaches the site before its store restarts the
  // update from READ, so the update always applies to the state that software left.
  assign site_event = tracker_reset || (estimate_write && estimate_site == pending_site);
  assign other_write = estimate_write && estimate_site != pending_site;
  assign storing = state == STORE && !abort && !tracker_reset && !other_write;

  always_comb begin
    state_next = state;
    pending_site_next = pending_site;
    pending_echoes_next = pending_echoes;
    record_word_next = record_word;
    report_overflow_next = 1'b0;
    report_drop_next = 1'b0;

    if (abort) begin
      state_next = IDLE;
      report_drop_next = state == WORDS;
    end else begin
      case (state)
        IDLE: begin
          if (site_done) begin
            pending_site_next = site_done_site;
            pending_echoes_next = site_done_echoes;
            state_next = WAIT;
          end
        end

        WAIT: begin
          if (!cordic_running) begin
            state_next = READ;
          end
        end

        READ: begin
          if (!site_event) begin
            state_next = APPLY;
          end
        end

        APPLY: begin
          if (site_event) begin
            state_next = READ;
          end else if (pending_echoes != 3'd0) begin
            state_next = STORE;
          end else begin
            state_next = CHECK;
          end
        end

        STORE: begin
          if (tracker_reset) begin
            state_next = READ;
          end else if (!other_write) begin
            state_next = CHECK;
          end
        end

        CHECK: begin
          if (report_free >= 6'd6) begin
            record_word_next = '0;
            state_next = WORDS;
          end else begin
            report_overflow_next = 1'b1;
            state_next = IDLE;
          end
        end

        WORDS: begin
          record_word_next = record_word + 3'd1;
          if (record_word == 3'd5) begin
            state_next = PUBLISH;
          end
        end

        PUBLISH: begin
          state_next = IDLE;
        end

      endcase
    end
  end

  // In IDLE only a site end or the clearing of a flag pulse changes anything.
  assign control_enable = state != IDLE || site_done || report_overflow || report_drop || !rst_n;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pending_site <= '0;
      pending_echoes <= '0;
      record_word <= '0;
      report_overflow <= 1'b0;
      report_drop <= 1'b0;
    end else begin
      state <= state_next;
      pending_site <= pending_site_next;
      pending_echoes <= pending_echoes_next;
      record_word <= record_word_next;
      report_overflow <= report_overflow_next;
      report_drop <= report_drop_next;
    end
  end

  // closed gate holds the sequence
  assert property (@(posedge clk) disable iff (!rst_n) control_enable ||
    {state_next, pending_site_next, pending_echoes_next, record_word_next, report_overflow_next, report_drop_next} ==
    {state, pending_site, pending_echoes, record_word, report_overflow, report_drop});

  // LOOP ARITHMETIC
  assign main_delay = {1'b0, echo_bins[0], 8'b0};
  assign delay_step = delay_error >>> delay_shift;
  assign scaled_error = {phase_error, 4'b0};
  assign doppler_step = scaled_error >>> doppler_shift;
  assign estimate_sum = {{5{record_estimate[15]}}, record_estimate} + {doppler_step[19], doppler_step};

  always_comb begin
    if (estimate_sum[20:15] == 6'b000000 || estimate_sum[20:15] == 6'b111111) begin
      estimate_next = estimate_sum[15:0];
    end else if (estimate_sum[20]) begin
      estimate_next = 16'h8000;
    end else begin
      estimate_next = 16'h7fff;
    end
  end

  always_comb begin
    record_delay_next = record_delay;
    record_estimate_next = record_estimate;
    record_lock_next = record_lock;
    delay_error_next = delay_error;
    phase_error_next = phase_error;

    if (state == READ) begin
      record_delay_next = delay[pending_site];
      record_estimate_next = doppler_estimate[pending_site];
      record_lock_next = lock[pending_site];
      delay_error_next = {1'b0, main_delay} - {1'b0, delay[pending_site]};
      phase_error_next = peak_angle - peak_phase[pending_site];
    end else if (state == APPLY && pending_echoes != 3'd0 && record_lock) begin
      record_delay_next = record_delay + delay_step[15:0];
      record_estimate_next = estimate_next;
    end else if (state == APPLY && pending_echoes != 3'd0) begin
      record_delay_next = main_delay;
      record_lock_next = 1'b1;
    end else if (storing && estimate_write) begin
      record_estimate_next = estimate_value;
      record_lock_next = 1'b0;
    end
  end

  assign record_enable = state == READ || state == APPLY || state == STORE || !rst_n;

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_enable),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      record_delay <= '0;
      record_estimate <= '0;
      record_lock <= 1'b0;
      delay_error <= '0;
      phase_error <= '0;
    end else begin
      record_delay <= record_delay_next;
      record_estimate <= record_estimate_next;
      record_lock <= record_lock_next;
      delay_error <= delay_error_next;
      phase_error <= phase_error_next;
    end
  end

  // closed gate holds the record
  assert property (@(posedge clk) disable iff (!rst_n) record_enable ||
    {record_delay_next, record_estimate_next, record_lock_next, delay_error_next, phase_error_next} ==
    {record_delay, record_estimate, record_lock, delay_error, phase_error});

  // LOOP STATE STORE
  // Software writes and the tracker share one store path. A write to another site in
  // the store cycle holds the store for a cycle, a write to the same site wins.
  assign site_select = 16'd1 << pending_site;
  assign estimate_select = 16'd1 << estimate_site;
  assign delay_store = {16{tracker_reset}} | ({16{storing}} & site_select);
  assign doppler_store = delay_store | ({16{estimate_write}} & estimate_select);
  assign store_delay = tracker_reset ? 16'd0 : record_delay;
  assign store_estimate = tracker_reset ? 16'd0 : estimate_write ? estimate_value : record_estimate;
  assign store_lock = !tracker_reset && !estimate_write && record_lock;

  for (genvar s = 0; s < 16; s++) begin : g_site
    clock_gate u_delay_gate (
      .clk       (clk),
      .enable    (delay_store[s] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (delay_clock[s])
    );

    clock_gate u_doppler_gate (
      .clk       (clk),
      .enable    (doppler_store[s] || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (doppler_clock[s])
    );

    logic [15:0] site_delay;
    logic [15:0] site_phase;
    logic [15:0] site_estimate;
    logic        site_lock;

    always_ff @(posedge delay_clock[s] or negedge rst_n) begin
      if (!rst_n) begin
        site_delay <= '0;
        site_phase <= '0;
      end else begin
        site_delay <= store_delay;
        site_phase <= peak_angle;
      end
    end

    always_ff @(posedge doppler_clock[s] or negedge rst_n) begin
      if (!rst_n) begin
        site_estimate <= '0;
        site_lock <= 1'b0;
      end else begin
        site_estimate <= store_estimate;
        site_lock <= store_lock;
      end
    end

    assign delay[s] = site_delay;
    assign peak_phase[s] = site_phase;
    assign doppler_estimate[s] = site_estimate;
    assign lock[s] = site_lock;
  end

  // RECORD WORDS
  logic [1:0] echo_slot;

  assign report_write = state == WORDS;
  assign report_publish = state == PUBLISH;
  assign echo_slot = record_word[1:0] - 2'd1;

  always_comb begin
    if (record_word == 3'd0) begin
      report_data = {9'b0, integration_symbols, integration_number, record_lock, pending_echoes, pending_site};
    end else if (record_word == 3'd5) begin
      report_data = {record_estimate, record_delay};
    end else if (record_word <= pending_echoes) begin
      report_data = {echo_levels[echo_slot], 1'b0, echo_bins[echo_slot]};
    end else begin
      report_data = '0;
    end
  end

  // one site at a time
  assert property (@(posedge clk) disable iff (!rst_n) state == IDLE || !(echo_valid || site_done));

endmodule
