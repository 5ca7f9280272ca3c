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
