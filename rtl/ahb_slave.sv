// AHB-Lite slave with the fabric-side registers and the request side of the core register handshake.
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,
  output logic        request_toggle,      // to the core side, which synchronises it in four stages
  output logic        request_write,       // held while the toggle is in flight
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_toggle,  // raw from core; synchronised here in four stages
  input  logic [31:0] acknowledge_data,    // held by the core side
  input  logic        core_in_reset,       // raw core reset flag; synchronised here in two stages
  output logic        fabric_in_reset,     // hresetn flag to the core side
  output logic        report_pop,
  input  logic [31:0] report_data,
  input  logic [5:0]  report_level,
  input  logic        overflow_flag        // raw from the core; synchronised here in two stages
);

  // ADDRESS MAP
  localparam logic [9:0]  ID_ADDRESS = 10'h000;
  localparam logic [9:0]  IRQ_ENABLE_ADDRESS = 10'h001;
  localparam logic [9:0]  IRQ_STATUS_ADDRESS = 10'h002;
  localparam logic [9:0]  REPORT_DATA_ADDRESS = 10'h003;
  localparam logic [9:0]  REPORT_LEVEL_ADDRESS = 10'h004;
  localparam logic [9:0]  CORE_FIRST_ADDRESS = 10'h010;  // CTRL
  localparam logic [9:0]  CORE_LAST_ADDRESS = 10'h050;   // PSF[16]
  localparam logic [9:0]  CORE_GAP_ADDRESS = 10'h01B;    // 0x06C is not mapped
  localparam logic [31:0] ID_VALUE = 32'h5345_0001;

  typedef enum logic [1:0] {
    READY,       // zero wait state, takes the next address phase
    WRITE_DATA,  // core write waits for HWDATA
    WAIT,        // core access in flight
    ERROR        // first cycle of the ERROR response
  } state_t;

  state_t      state;
  logic        transfer;
  logic [9:0]  word;
  logic        word_size;
  logic        core_register;
  logic        core_reset_seen;
  logic        acknowledge_seen;
  logic        overflow_seen;
  logic        report_waiting;
  logic        write_irq_enable;  // IRQ_ENABLE write in its data phase
  logic [1:0]  irq_enable;
  logic [1:0]  irq_enable_read;
  logic [31:0] fabric_read;

  // SYNCHRONISERS
  sync_bit #(.STAGES(4)) u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  sync_bit #(.STAGES(2)) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_in_reset),
    .q     (core_reset_seen)
  );

  sync_bit #(.STAGES(2)) u_overflow_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (overflow_flag),
    .q     (overflow_seen)
  );

  // FABRIC RESET FLAG
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_in_reset <= 1'b1;
    end else begin
      fabric_in_reset <= 1'b0;
    end
  end

  // ADDRESS PHASE DECODE
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word = ahb_haddr[11:2];
  assign word_size = ahb_hsize == 3'b010;
  assign core_register = word >= CORE_FIRST_ADDRESS && word <= CORE_LAST_ADDRESS && word != CORE_GAP_ADDRESS;
  assign ahb_hreadyout = state == READY;

  // FABRIC REGISTER READS
  // A read right behind an IRQ_ENABLE write returns the data being written, since hrdata is sampled at the same edge.
  assign report_waiting = report_level != 6'd0;
  assign irq_enable_read = write_irq_enable ? ahb_hwdata[1:0] : irq_enable;

  always_comb begin
    case (word)
      ID_ADDRESS: fabric_read = ID_VALUE;
      IRQ_ENABLE_ADDRESS: fabric_read = {30'd0, irq_enable_read};
      IRQ_STATUS_ADDRESS: fabric_read = {30'd0, overflow_seen, report_waiting};
      REPORT_DATA_ADDRESS: fabric_read = report_waiting ? report_data : 32'd0;
      REPORT_LEVEL_ADDRESS: fabric_read = {26'd0, report_level};
      default: fabric_read = 32'd0;
    endcase
  end

  // The FIFO ignores a pop while it is empty or flushing.
  assign report_pop = transfer && word_size && !ahb_hwrite && word == REPORT_DATA_ADDRESS;

  // TRANSFER CONTROL
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= READY;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= 32'd0;
      write_irq_enable <= 1'b0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_address <= 10'd0;
      request_data <= 32'd0;
    end else begin
      ahb_hresp <= 1'b0;
      write_irq_enable <= 1'b0;
      case (state)
        READY: begin
          if (transfer) begin
            if (!word_size || (core_register && core_reset_seen)) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end else if (core_register) begin
              request_write <= ahb_hwrite;
              request_address <= word;
              if (ahb_hwrite) begin
                state <= WRITE_DATA;
              end else begin
                request_toggle <= !request_toggle;
                state <= WAIT;
              end
            end else if (ahb_hwrite) begin
              write_irq_enable <= word == IRQ_ENABLE_ADDRESS;
            end else begin
              ahb_hrdata <= fabric_read;
            end
          end
        end
        WRITE_DATA: begin
          if (core_reset_seen) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else begin
            request_data <= ahb_hwdata;
            request_toggle <= !request_toggle;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_reset_seen) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (acknowledge_seen == request_toggle) begin
            ahb_hrdata <= acknowledge_data;
            state <= READY;
          end
        end
        ERROR: begin
          ahb_hresp <= 1'b1;
          state <= READY;
        end
      endcase

      // Hold the request toggle at 0 while the core is in reset, since the core side restarts at 0.
      if (core_reset_seen) begin
        request_toggle <= 1'b0;
      end

      // An acknowledge with no request in flight means the toggles lost alignment.
      assert (state == WAIT || core_reset_seen || acknowledge_seen == request_toggle);
    end
  end

  // INTERRUPT
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable <= 2'b00;
      irq <= 1'b0;
    end else begin
      if (write_irq_enable) begin
        irq_enable <= ahb_hwdata[1:0];
      end
      irq <= (irq_enable[0] && report_waiting) || (irq_enable[1] && overflow_seen);
    end
  end

endmodule
