// Integration control for symbol membership, phase advance, correlation start, copy pass and extraction start.
module integration_control (
  input  logic        clk,
  input  logic        rst_n,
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state               <= IDLE;
      open                <= 1'b0;
      open_subframe       <= '0;
      open_length         <= '0;
      open_limit          <= '0;
      symbol_count        <= '0;
      first_symbol        <= 1'b0;
      close_after         <= 1'b0;
      time_valid          <= 1'b0;
      previous_time       <= '0;
      symbol_take         <= 1'b0;
      correlator_start    <= 1'b0;
      correlator_bank     <= 1'b0;
      correlator_odd      <= 1'b0;
      extract_start       <= 1'b0;
      integrations_done   <= '0;
      integration_symbols <= '0;
    end else begin
      symbol_take      <= 1'b0;
      correlator_start <= 1'b0;
      extract_start    <= 1'b0;

      if (halt) begin
        state      <= IDLE;
        open       <= 1'b0;
        time_valid <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (symbol_valid) begin
              state <= MEASURE;
            end
          end

          MEASURE: begin
            if (open && !member) begin
              state <= COPY_WAIT;
            end else if (!open) begin
              // An integration opens only once the tracking of the previous one has ended, so that the
              // estimates it takes never depend on how far extraction has got.
              if (!extract_busy) begin
                state         <= ADVANCE;
                open          <= 1'b1;
                open_subframe <= symbol_subframe;
                open_length   <= integration_length;
                open_limit    <= symbol_limit;
                symbol_count  <= 7'd1;
                first_symbol  <= 1'b1;
                close_after   <= symbol_limit == 7'd1 || (symbol_last_position && integration_length == 6'd1);
                time_valid    <= 1'b1;
                previous_time <= symbol_time;
              end
            end else begin
              state         <= ADVANCE;
              symbol_count  <= symbol_count + 7'd1;
              first_symbol  <= 1'b0;
              close_after   <= limit_reached || window_end;
              previous_time <= symbol_time;
            end
          end

          ADVANCE: begin
            if (!advancing) begin
              state <= START;
            end
          end

          START: begin
            if (!correlator_busy) begin
              state            <= RUN;
              symbol_take      <= 1'b1;
              correlator_start <= 1'b1;
              correlator_bank  <= symbol_bank;
              correlator_odd   <= symbol_odd;
            end
          end

          RUN: begin
            if (symbol_written) begin
              state <= state_type'(close_after ? COPY_WAIT : IDLE);
            end
          end

          COPY_WAIT: begin
            if (!extract_busy) begin
              state <= COPY;
            end
          end

          COPY: begin
            if (copy_done) begin
              state               <= IDLE;
              open                <= 1'b0;
              extract_start       <= 1'b1;
              integrations_done   <= integrations_done + 16'd1;
              integration_symbols <= symbol_count;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // DATAPATH COMMANDS
  assign estimate_load      = state == MEASURE && !open && !extract_busy && !halt;
  assign advance_start      = state == MEASURE && ((!open && !extract_busy) || (open && member)) && !halt;
  assign copy_start         = state == COPY_WAIT && !extract_busy && !halt;
  assign accepting          = state == RUN;
  assign busy               = open;
  assign integration_number = integrations_done[7:0];

  // SYMBOL TIME
  // start to last write-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_cycles <= '0;
      perf_symbol   <= '0;
    end else begin
      if (state == START && !correlator_busy) begin
        symbol_cycles <= '0;
      end else if (symbol_cycles != 16'hFFFF) begin
        symbol_cycles <= symbol_cycles + 16'd1;
      end

      if (perf_clear) begin
        perf_symbol <= '0;
      end else if (state == RUN && symbol_written && symbol_cycles > perf_symbol) begin
        perf_symbol <= symbol_cycles;
      end
    end
  end

endmodule
