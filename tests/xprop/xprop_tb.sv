`timescale 1ns / 1ps

module xprop_tb;

  // CLOCK AND RESET TIMING
  localparam realtime CORE_PERIOD = 8.680;
  localparam realtime FE_PERIOD = 32.552;
  localparam realtime HCLK_PERIOD = 20.000;
  localparam realtime CORE_RESET_LENGTH = 260.4;
  localparam realtime FE_RESET_LENGTH = 260.4;
  localparam realtime HRESET_LENGTH = 160.0;
  localparam realtime HRESET_RELEASE_DELAY = 0.5;  // after the hclk edge, as from a bus-side flop

  // Checking starts four cycles of the slowest clock after the last release: two for reset_sync and two for the
  // reset flag synchronisers of the other domains.
  localparam int SETTLE_FE_CYCLES = 4;
  localparam int IDLE_FE_CYCLES = 500;
  localparam int GAP_FE_CYCLES = 100;
  localparam int STATUS_READS = 16;
  localparam int READ_TIMEOUT_CYCLES = 64;
  localparam int ERROR_LIMIT = 20;

  // REGISTER ADDRESSES
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h044;
  localparam logic [11:0] LAST_ADDRESS = 12'h140;  // PSF[16]

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        fe_clk = 1'b0;
  logic        fe_rst_n;
  logic        hclk = 1'b0;
  logic        hresetn;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        pilot_valid = 1'b0;
  logic        pilot_ready;
  logic [31:0] pilot_data = '0;
  logic        pilot_first = 1'b0;
  logic [9:0]  pilot_frame = '0;
  logic [4:0]  pilot_slot = '0;
  logic [2:0]  pilot_symbol = '0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        bist_en = 1'b0;
  logic [3:0]  bist_sel = '0;
  logic [8:0]  bist_addr = '0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_bm = '0;
  logic [63:0] bist_dout;

  sfn_echo dut (.*);

  // CLOCKS
  // The three clocks start at unrelated phases so that no two edges meet at the start.
  initial begin
    #1.3;
    forever #(FE_PERIOD / 2) fe_clk = !fe_clk;
  end

  initial begin
    #2.7;
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // RESULTS
  int errors = 0;
  bit checking = 1'b0;
  string phase = "power-on";
  int core_samples = 0;
  int fe_samples = 0;
  int hclk_samples = 0;
  int reads = 0;

  task automatic fail(input string message);
    errors++;
    $display("XPROP FAIL %t (%s): %s", $realtime, phase, message);
    if (errors >= ERROR_LIMIT) begin
      summary();
    end
  endtask

  task automatic summary();
    $display("XPROP samples: core_clk %0d, fe_clk %0d, hclk %0d; AHB reads %0d", core_samples, fe_samples,
             hclk_samples, reads);
    if (errors == 0 && core_samples > 0 && fe_samples > 0 && hclk_samples > 0 && reads > 0) begin
      $display("XPROP PASS");
      $finish;
    end else begin
      $fatal(1, "XPROP FAIL, %0d found", errors);
    end
  endtask

  // CONTROL OUTPUT CHECK
  function automatic string unknown_outputs();
    string found = "";
    if ($isunknown(pilot_ready)) found = {found, $sformatf(" pilot_ready=%b", pilot_ready)};
    if ($isunknown(ahb_hreadyout)) found = {found, $sformatf(" ahb_hreadyout=%b", ahb_hreadyout)};
    if ($isunknown(ahb_hresp)) found = {found, $sformatf(" ahb_hresp=%b", ahb_hresp)};
    if ($isunknown(irq)) found = {found, $sformatf(" irq=%b", irq)};
    return found;
  endfunction

  task automatic sample(input string clock, inout int count);
    string found;
    if (checking) begin
      count++;
      found = unknown_outputs();
      if (found != "") begin
        fail({"unknown at ", clock, " sample:", found});
      end
    end
  endtask

  always @(negedge core_clk) sample("core_clk", core_samples);
  always @(negedge fe_clk) sample("fe_clk", fe_samples);
  always @(negedge hclk) sample("hclk", hclk_samples);

  // Between samples, a change to X or Z is caught as it happens.
  always @(pilot_ready, ahb_hreadyout, ahb_hresp, irq) begin
    string found;
    #0;
    found = unknown_outputs();
    if (checking && found != "") begin
      fail({"unknown between samples:", found});
    end
  end

  // AHB READ
  task automatic read(input logic [11:0] address);
    int waits = 0;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;

    // data phase ends at the first edge that sees HREADYOUT high
    @(negedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < READ_TIMEOUT_CYCLES) begin
      waits++;
      @(negedge hclk);
    end
    reads++;
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("read of 0x%03h did not end in %0d hclk cycles", address, READ_TIMEOUT_CYCLES));
    end else if (ahb_hresp !== 1'b0) begin
      fail($sformatf("read of 0x%03h ended with hresp=%b", address, ahb_hresp));
    end else if ($isunknown(ahb_hrdata)) begin
      fail($sformatf("read of 0x%03h returned %h", address, ahb_hrdata));
    end
    @(posedge hclk);
  endtask

  task automatic read_all();
    for (int address = 0; address <= LAST_ADDRESS; address += 4) begin
      read(12'(address));
    end
  endtask

  // IDLE
  task automatic idle(input int cycles);
    repeat (cycles) @(posedge fe_clk);
  endtask

  // RESETS
  task automatic reset_fabric();
    realtime start;
    hresetn = 1'b0;
    start = $realtime;
    @(posedge hclk);
    while ($realtime - start < HRESET_LENGTH) @(posedge hclk);
    #(HRESET_RELEASE_DELAY);
    hresetn = 1'b1;
  endtask

  task automatic reset_core();
    core_rst_n = 1'b0;
    #(CORE_RESET_LENGTH);
    core_rst_n = 1'b1;
  endtask

  task automatic reset_fe();
    fe_rst_n = 1'b0;
    #(FE_RESET_LENGTH);
    fe_rst_n = 1'b1;
  endtask

  // SEQUENCE
  // The resets start unknown, as at power-on, and fall before the first clock edge, because a flop clocked while
  // its reset is unknown trips the immediate assertions of the RTL.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    $display("XPROP NOTE bist_dout not checked: the interface specification gives it no value after reset, only read"
             , " data that holds until the next read");
    $display("XPROP NOTE ahb_hrdata checked only at the end of each read data phase");
    #1;
    fork
      reset_core();
      reset_fe();
      reset_fabric();
    join
    idle(SETTLE_FE_CYCLES);
    checking = 1'b1;
    $display("XPROP checking from %t", $realtime);

    phase = "idle";
    idle(IDLE_FE_CYCLES);

    phase = "register reads";
    read_all();
    repeat (STATUS_READS) begin
      read(STATUS_ADDRESS);
      read(IRQ_STATUS_ADDRESS);
      idle(4);
    end

    // Each reset alone, with the outputs checked throughout.
    phase = "core_rst_n alone";
    reset_core();
    idle(GAP_FE_CYCLES);
    read(STATUS_ADDRESS);

    phase = "fe_rst_n alone";
    reset_fe();
    idle(GAP_FE_CYCLES);
    read(STATUS_ADDRESS);

    phase = "hresetn alone";
    reset_fabric();
    idle(GAP_FE_CYCLES);
    read(STATUS_ADDRESS);
    read(IRQ_STATUS_ADDRESS);

    phase = "final idle";
    idle(IDLE_FE_CYCLES);
    summary();
  end

  initial begin
    #1ms;
    $fatal(1, "XPROP FAIL time-out at %t", $realtime);
  end

endmodule
