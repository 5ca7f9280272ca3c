// Core side of the register handshake, which turns each request toggle into one register bank access.
module register_handshake (
  input  logic clk,
  input  logic rst_n,
  input  logic request_toggle,       // raw from the slave
  input  logic fabric_in_reset,      // raw hresetn flag from the slave
  output logic acknowledge_toggle,
  output logic core_in_reset,        // core reset flag to the slave
  output logic request,              // one-cycle access to the register bank
  input  logic response
);

  logic request_seen;
  logic fabric_reset_seen;
  logic taken;                       // request toggle of the last access taken

  // SYNCHRONISERS
  sync_bit #(.STAGES(4)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_fabric_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_in_reset),
    .q     (fabric_reset_seen)
  );

  // CORE RESET FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  // REQUEST AND ACKNOWLEDGE
  // The fabric flag lands two stages before the request toggle that hresetn cleared, so holding both toggles at 0
  // while it is up drops a request in flight without acting on it and leaves the two sides aligned.
  assign request = !fabric_reset_seen && request_seen != taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else if (fabric_reset_seen) begin
      taken <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      if (request) begin
        taken <= request_seen;
      end
      if (response) begin
        acknowledge_toggle <= taken;
      end
    end
  end

endmodule
