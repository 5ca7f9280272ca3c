// Integration control for symbol membership, phase advance, correlation start, copy pass and extraction start.
module integration_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        abort,
  input  logic        enable,
  input  logic [5:0]  integration_length,
  input  logic [6:0]  symbol_limit,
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
  output logic        estimate_load,
  output logic        advance_start,
  output logic [16:0] advance_step,
  input  logic        advancing,
  output logic        accepting,           // drains of the running symbol are taken
  output logic        first_symbol,        // the running symbol writes without adding
  input  logic        symbol_written,      // last write-back of the running symbol
  output logic        copy_start,
  input  logic        copy_done,
  output logic        extract_start,
  output logic [7:0]  integration_number,
  output logic [6:0]  integration_symbols,
  input  logic        extract_busy,
  output logic        busy,
  output logic [15:0] integrations_done,
  output logic [15:0] perf_symbol,
  input  logic        perf_clear
);

  typedef enum logic [2:0] {
    IDLE,
    MEASURE,
    ADVANCE,
    START,
    RUN,
    COPY_WAIT,
    COPY
  } state_type;

  state_type   state;
  logic        halt;
  logic        open;
  logic [13:0] open_subframe;
  logic [5:0]  open_length;
  logic [6:0]  open_limit;
  logic [6:0]  symbol_count;
  logic        close_after;
  logic        time_valid;
  logic [16:0] previous_time;
  logic [13:0] subframe_offset;
  logic        member;
  logic        window_end;
  logic        limit_reached;
  logic [15:0] symbol_cycles;

  assign halt = abort | ~enable;

  // SYMBOL DISTANCES
  // modular distances
  logic [14:0] subframe_difference;
  logic [17:0] time_difference;

  assign subframe_difference = {1'b0, symbol_subframe} - {1'b0, open_subframe};
  assign time_difference     = {1'b0, symbol_time} - {1'b0, previous_time};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subframe_offset <= '0;
      advance_step    <= '0;
    end else if (state == IDLE) begin
      subframe_offset <= subframe_difference[14] ? subframe_difference[13:0] + 14'd10240 : subframe_difference[13:0];
      if (!time_valid) begin
        advance_step <= '0;
      end else if (time_difference[17]) begin
        advance_step <= time_difference[16:0] + 17'd122880;
      end else begin
        advance_step <= time_difference[16:0];
      end
    end
  end

  // MEMBERSHIP AND CLOSE RULES
  // An open integration never holds N symbols, since it closes on reaching them, so only the window is checked.
  assign member        = subframe_offset[13:6] == 8'd0 && subframe_offset[5:0] < open_length;
  assign window_end    = symbol_last_position && subframe_offset == 14'(open_length - 6'd1);
  assign limit_reached = open_limit != 7'd0 && symbol_count + 7'd1 == open_limit;

  // STATE MACHINE
  state_type   state_next;
  logic        open_next;
  logic [13:0] open_subframe_next;
  logic [5:0]  open_length_next;
  logic [6:0]  open_limit_next;
  logic [6:0]  symbol_count_next;
  logic        first_symbol_next;
  logic        close_after_next;
  logic        time_valid_next;
  logic [16:0] previous_time_next;
  logic        correlator_bank_next;
  logic        correlator_odd_next;
  logic [15:0] integrations_done_next;
  logic [6:0]  integration_symbols_next;
  logic        symbol_take_next;
  logic        correlator_start_next;
  logic        extract_start_next;

  always_comb begin
    state_next               = state;
    open_next                = open;
    open_subframe_next       = open_subframe;
    open_length_next         = open_length;
    open_limit_next          = open_limit;
    symbol_count_next        = symbol_count;
    first_symbol_next        = first_symbol;
    close_after_next         = close_after;
    time_valid_next          = time_valid;
    previous_time_next       = previous_time;
    correlator_bank_next     = correlator_bank;
    correlator_odd_next      = correlator_odd;
    integrations_done_next   = integrations_done;
    integration_symbols_next = integration_symbols;
    symbol_take_next         = 1'b0;
    correlator_start_next    = 1'b0;
    extract_start_next       = 1'b0;

    if (halt) begin
      state_next      = IDLE;
      open_next       = 1'b0;
      time_valid_next = 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (symbol_valid) begin
            state_next = MEASURE;
          end
        end

        MEASURE: begin
          if (open && !member) begin
            state_next = COPY_WAIT;
          end else if (!open) begin
            // An integration opens only once the tracking of the previous one has ended, so that the
            // estimates it takes never depend on how far extraction has got.
            if (!extract_busy) begin
              state_next         = ADVANCE;
              open_next          = 1'b1;
              open_subframe_next = symbol_subframe;
              open_length_next   = integration_length;
              open_limit_next    = symbol_limit;
              symbol_count_next  = 7'd1;
              first_symbol_next  = 1'b1;
              close_after_next   = symbol_limit == 7'd1 || (symbol_last_position && integration_length == 6'd1);
              time_valid_next    = 1'b1;
              previous_time_next = symbol_time;
            end
          end else begin
            state_next         = ADVANCE;
            symbol_count_next  = symbol_count + 7'd1;
            first_symbol_next  = 1'b0;
            close_after_next   = limit_reached || window_end;
            previous_time_next = symbol_time;
          end
        end

        ADVANCE: begin
          if (!advancing) begin
            state_next = START;
          end
        end

        START: begin
          if (!correlator_busy) begin
            state_next            = RUN;
            symbol_take_next      = 1'b1;
            correlator_start_next = 1'b1;
            correlator_bank_next  = symbol_bank;
            correlator_odd_next   = symbol_odd;
          end
        end

        RUN: begin
          if (symbol_written) begin
            state_next = state_type'(close_after ? COPY_WAIT : IDLE);
          end
        end

        COPY_WAIT: begin
          if (!extract_busy) begin
            state_next = COPY;
          end
        end

        COPY: begin
          if (copy_done) begin
            state_next               = IDLE;
            open_next                = 1'b0;
            extract_start_next       = 1'b1;
            integrations_done_next   = integrations_done + 16'd1;
            integration_symbols_next = symbol_count;
          end
        end

        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      symbol_take      <= 1'b0;
      correlator_start <= 1'b0;
      extract_start    <= 1'b0;
    end else begin
      state            <= state_next;
      symbol_take      <= symbol_take_next;
      correlator_start <= correlator_start_next;
      extract_start    <= extract_start_next;
    end
  end

  // INTEGRATION RECORD
  // The record changes only when a symbol is measured or started, when a copy pass ends, and when a halt closes an
  // open integration.
  logic record_enable;
  logic record_clock;

  always_comb begin
    if (halt) begin
      record_enable = open || time_valid;
    end else begin
      record_enable = (state == MEASURE && (open ? member : !extract_busy))
                   || (state == START && !correlator_busy)
                   || (state == COPY && copy_done);
    end
  end

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (record_clock)
  );

  always_ff @(posedge record_clock or negedge rst_n) begin
    if (!rst_n) begin
      open                <= 1'b0;
      open_subframe       <= '0;
      open_length         <= '0;
      open_limit          <= '0;
      symbol_count        <= '0;
      first_symbol        <= 1'b0;
      close_after         <= 1'b0;
      time_valid          <= 1'b0;
      previous_time       <= '0;
      correlator_bank     <= 1'b0;
      correlator_odd      <= 1'b0;
      integrations_done   <= '0;
      integration_symbols <= '0;
    end else begin
      open                <= open_next;
      open_subframe       <= open_subframe_next;
      open_length         <= open_length_next;
      open_limit          <= open_limit_next;
      symbol_count        <= symbol_count_next;
      first_symbol        <= first_symbol_next;
      close_after         <= close_after_next;
      time_valid          <= time_valid_next;
      previous_time       <= previous_time_next;
      correlator_bank     <= correlator_bank_next;
      correlator_odd      <= correlator_odd_next;
      integrations_done   <= integrations_done_next;
      integration_symbols <= integration_symbols_next;
    end
  end

  // DATAPATH COMMANDS
  assign estimate_load      = state == MEASURE && !open && !extract_busy && !halt;
  assign advance_start      = state == MEASURE && ((!open && !extract_busy) || (open && member)) && !halt;
  assign copy_start         = state == COPY_WAIT && !extract_busy && !halt;
  assign accepting          = state == RUN;
  // extract_start covers the cycle between the copy pass's end and the extractor leaving IDLE
  assign busy               = open || extract_start;
  assign integration_number = integrations_done[7:0];

  // SYMBOL TIME
  // start to last write-back
  logic [15:0] symbol_cycles_next;
  logic [15:0] perf_symbol_next;
  logic        perf_enable;
  logic        perf_clock;

  always_comb begin
    symbol_cycles_next = symbol_cycles;
    if (state == START && !correlator_busy) begin
      symbol_cycles_next = '0;
    end else if (symbol_cycles != 16'hFFFF) begin
      symbol_cycles_next = symbol_cycles + 16'd1;
    end

    perf_symbol_next = perf_symbol;
    if (perf_clear) begin
      perf_symbol_next = '0;
    end else if (state == RUN && symbol_written && symbol_cycles > perf_symbol) begin
      perf_symbol_next = symbol_cycles;
    end
  end

  assign perf_enable = (state == START && !correlator_busy) || symbol_cycles != 16'hFFFF || perf_clear
                    || (state == RUN && symbol_written);

  clock_gate u_perf_gate (
    .clk       (clk),
    .enable    (perf_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (perf_clock)
  );

  always_ff @(posedge perf_clock or negedge rst_n) begin
    if (!rst_n) begin
      symbol_cycles <= '0;
      perf_symbol   <= '0;
    end else begin
      symbol_cycles <= symbol_cycles_next;
      perf_symbol   <= perf_symbol_next;
    end
  end

  // ASSERTIONS
  // A closed gate must lose no load.
  assert property (@(posedge clk) disable iff (!rst_n) record_enable ||
    {open_next, open_subframe_next, open_length_next, open_limit_next, symbol_count_next, first_symbol_next,
     close_after_next, time_valid_next, previous_time_next, correlator_bank_next, correlator_odd_next,
     integrations_done_next, integration_symbols_next}
    == {open, open_subframe, open_length, open_limit, symbol_count, first_symbol,
        close_after, time_valid, previous_time, correlator_bank, correlator_odd,
        integrations_done, integration_symbols});
  assert property (@(posedge clk) disable iff (!rst_n) perf_enable ||
    symbol_cycles_next == symbol_cycles && perf_symbol_next == perf_symbol);

endmodule
