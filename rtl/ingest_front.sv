// Subcarrier counter that pushes the tag and the pilots of each reference symbol into the pilot FIFO.
module ingest_front (
  input  logic        clk,                 // fe_clk
  input  logic        rst_n,               // fe reset, released through reset_sync
  input  logic        pilot_valid,
  output logic        pilot_ready,
  input  logic [31:0] pilot_data,
  input  logic        pilot_first,
  input  logic [9:0]  pilot_frame,
  input  logic [4:0]  pilot_slot,
  input  logic [2:0]  pilot_symbol,
  output logic        push,                // one FIFO word
  output logic [32:0] push_word,           // [32] tag word flag; tag {14'b0, frame, slot, symbol}; pilot {Q, I}
  input  logic        push_ready           // FIFO not full and not flushing, core side out of reset
);

  localparam logic [9:0] SUBCARRIERS = 10'd600;

  logic        take;
  logic        tag_reference;
  logic        tag_odd;
  logic        tag_push;
  logic        pilot_push;
  logic        held_push;
  logic        reference;                  // current symbol is a reference symbol
  logic        odd_type;                   // pilots at odd positions
  logic [9:0]  position;                   // subcarrier index of the next word
  logic        held_valid;                 // pilot 0 waits behind its tag
  logic [31:0] held;

  assign pilot_ready = push_ready;
  assign take = pilot_valid && pilot_ready;

  // REFERENCE POSITIONS
  assign tag_reference = pilot_slot[0] ? (pilot_symbol == 3'd0 || pilot_symbol == 3'd4) : (pilot_symbol == 3'd2);
  assign tag_odd = pilot_slot[0] && pilot_symbol == 3'd0;

  // PUSH SELECTION
  assign tag_push = take && pilot_first && tag_reference;
  assign pilot_push = take && !pilot_first && reference && position < SUBCARRIERS && position[0] == odd_type;
  assign held_push = held_valid && push_ready && !tag_push;
  assign push = tag_push || held_push || pilot_push;

  always_comb begin
    if (tag_push) begin
      push_word = {1'b1, 14'b0, pilot_frame, pilot_slot, pilot_symbol};
    end else if (held_push) begin
      push_word = {1'b0, held};
    end else begin
      push_word = {1'b0, pilot_data};
    end
  end

  // SUBCARRIER COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= 1'b0;
      odd_type <= 1'b0;
      position <= '0;
    end else if (take && pilot_first) begin
      reference <= tag_reference;
      odd_type <= tag_odd;
      position <= 10'd1;
    end else if (take && position < SUBCARRIERS) begin
      position <= position + 10'd1;
    end
  end

  // PILOT 0 BEHIND ITS TAG
  // An even symbol's pilot 0 arrives with the tag, so it is pushed in the next ready cycle, when the word taken is
  // at an odd position and cannot be a pilot.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held <= '0;
    end else begin
      if (take && pilot_first) begin
        held_valid <= tag_reference && !tag_odd;
      end else if (held_push) begin
        held_valid <= 1'b0;
      end
      if (tag_push) begin
        held <= pilot_data;
      end
      assert (!(held_valid && pilot_push));
    end
  end

endmodule
