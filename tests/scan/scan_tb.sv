`timescale 1ns / 1ps

module scan_tb;

  localparam realtime PERIOD = 40.0;  // 25 MHz shift clock on all three clocks
  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 64;
  localparam int SEARCH_WINDOW = 64;  // bits matched when a failing chain is looked up
  localparam int REPORT_LIMIT = 5;  // mismatches printed per chain

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fe_clk = 1'b0;
  logic        fe_rst_n = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;
  int cycles;

  task automatic read_lengths();
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $fatal(1, "SCAN FAIL no length for chain %0d (+length%0d=N)", chain, chain);
      end
      length[chain] = value;
      if (value > longest) longest = value;
    end
    cycles = 2 * longest + EXTRA_BITS;
  endtask

  // PATTERN
  // Each chain has its own PRBS31 seed, so that two chains exchanged in the netlist do not match.
  // The sent and received bits of chain k and cycle c are kept at k * cycles + c.
  logic [30:0] state [CHAINS];
  bit sent [];
  logic received [];

  function automatic bit next_bit(input int chain);
    bit feedback = state[chain][30] ^ state[chain][27];
    state[chain] = {state[chain][29:0], feedback};
    return feedback;
  endfunction

  // RESULTS
  int compared [CHAINS];
  int mismatches [CHAINS];

  task automatic compare(input int chain, input int cycle);
    logic expected;
    received[chain * cycles + cycle] = scan_out[chain];
    if (cycle < length[chain]) return;
    expected = sent[chain * cycles + cycle - length[chain]];
    compared[chain]++;
    if (scan_out[chain] !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= REPORT_LIMIT) begin
        $display("SCAN FAIL chain %0d cycle %0d: scan_out=%b, expected %b (bit %0d)", chain, cycle, scan_out[chain],
                 expected, cycle - length[chain]);
      end
    end
  endtask

  // A failing chain is looked up in every chain's pattern, to tell a wrong length from an exchange or a break.
  task automatic locate(input int chain);
    int found = 0;
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay <= cycles - SEARCH_WINDOW; delay++) begin
        bit match = 1'b1;
        for (int cycle = cycles - SEARCH_WINDOW; cycle < cycles && match; cycle++) begin
          match = received[chain * cycles + cycle] === sent[source * cycles + cycle - delay];
        end
        if (match) begin
          found++;
          $display("SCAN FAIL chain %0d: its last %0d bits are the pattern of chain %0d delayed by %0d cycles", chain,
                   SEARCH_WINDOW, source, delay);
        end
      end
    end
    if (found == 0) begin
      $display("SCAN FAIL chain %0d: its last %0d bits match no chain's pattern at any delay", chain, SEARCH_WINDOW);
    end
  endtask

  // SHIFT
  // The pattern is applied and scan_out sampled in the middle of the low phase, so in cycle c the output carries the
  // bit applied in cycle c - length.
  int failures = 0;

  initial begin
    read_lengths();
    sent = new[CHAINS * cycles];
    received = new[CHAINS * cycles];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 31'h2545_F491 ^ (31'(chain + 1) * 31'h1E37_79B9);
    end
    $display("SCAN shifting %0d cycles of %0.1f ns, test_mode=1, scan_en=1, resets inactive", cycles, PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        compare(chain, cycle);
        sent[chain * cycles + cycle] = next_bit(chain);
        scan_in[chain] = sent[chain * cycles + cycle];
      end
      #(PERIOD / 4);
      {core_clk, fe_clk, hclk} = '1;
      #(PERIOD / 2);
      {core_clk, fe_clk, hclk} = '0;
    end

    // SUMMARY
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: length %0d, %0d bits compared, %0d mismatches", chain, length[chain], compared[chain],
               mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] < length[chain] + EXTRA_BITS) begin
        failures++;
        locate(chain);
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
      $finish;
    end
    $fatal(1, "SCAN FAIL %0d of %0d chains", failures, CHAINS);
  end

endmodule
