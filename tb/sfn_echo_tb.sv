`timescale 1ns / 1ps

module sfn_echo_tb;

  // CLOCK AND RESET TIMING
  localparam realtime DEFAULT_CORE_PERIOD = 8.680;
  localparam realtime FE_PERIOD = 32.552;
  localparam realtime HCLK_PERIOD = 20.000;
  localparam realtime HCLK_START = 6.7;          // first half period begins here
  localparam realtime CORE_RESET_LENGTH = 260.4;
  localparam realtime FE_RESET_LENGTH = 260.4;
  localparam int HRESET_CYCLES = 8;

  // STREAM
  localparam int SYMBOL_WORDS = 600;
  localparam int PILOTS = 300;
  localparam int REAL_SLOT_CYCLES = 2560;        // fe_clk cycles, 9,600 core cycles
  localparam int COMPRESSED_SLOT_CYCLES = 5376;  // fe_clk cycles, 20,160 core cycles
  localparam int IDLE_GAP_CYCLES = 24;
  localparam int LEADING_WORDS = 37;

  // LIMITS
  localparam int SYMBOL_CYCLES_LIMIT = 38400;
  localparam int WRITEBACK_LIMIT = 5;
  localparam int EXTRACT_LIMIT = 10;
  localparam int CORRELATION_CYCLES = 19200;
  localparam int REPORT_LATENCY_LIMIT = 76800;
  localparam int AHB_HANG_CYCLES = 100;
  localparam int ERROR_LIMIT = 20;
  localparam int FIFO_WORDS = 32;
  localparam int RECORD_WORDS = 6;
  localparam int RECORD_GAP_LIMIT = 8;

  // FABRIC REGISTERS
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] IRQ_ENABLE = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] REPORT_DATA = 12'h00C;
  localparam logic [11:0] REPORT_LEVEL = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h5345_0001;

  // CORE REGISTERS
  localparam logic [11:0] CTRL = 12'h040;
  localparam logic [11:0] STATUS = 12'h044;
  localparam logic [11:0] INT_CONFIG = 12'h048;
  localparam logic [11:0] MBSFN_ID = 12'h04C;
  localparam logic [11:0] MBSFN_MAP0 = 12'h050;
  localparam logic [11:0] MBSFN_MAP1 = 12'h054;
  localparam logic [11:0] THRESHOLD = 12'h058;
  localparam logic [11:0] LOOP_CONFIG = 12'h05C;
  localparam logic [11:0] SITE_ENABLE = 12'h060;
  localparam logic [11:0] INTEGRATIONS = 12'h064;
  localparam logic [11:0] ERRORS = 12'h068;
  localparam logic [11:0] SITE_SHIFT0 = 12'h070;
  localparam logic [11:0] SITE_SHIFT1 = 12'h074;
  localparam logic [11:0] PERF_SYMBOL = 12'h078;
  localparam logic [11:0] PERF_LATENCY = 12'h07C;
  localparam logic [11:0] SITE_SEED = 12'h080;
  localparam logic [11:0] SITE_TRACK = 12'h0C0;
  localparam logic [11:0] PSF = 12'h100;
  localparam logic [31:0] LOOP_CONFIG_RESET = 32'h0004_0B02;
  localparam logic [31:0] INT_CONFIG_RESET = 32'h0000_0028;

  // STATUS BITS
  localparam int REPORT_OVERFLOW = 0;
  localparam int STREAM_ERROR = 1;
  localparam int SYMBOL_DROPPED = 2;
  localparam int BUSY = 3;
  localparam int BIST = 4;

  // AHB CODES
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_BYTE = 3'd0;
  localparam logic [2:0] HSIZE_HALF = 3'd1;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  // CASE STORAGE
  localparam int CONFIG_CAPACITY = 1024;
  localparam int SYMBOL_CAPACITY = 4096;
  localparam int SUBCARRIER_CAPACITY = 1 << 17;
  localparam int REPORT_CAPACITY = 8192;
  localparam int BANK_WORDS = 512;
  localparam int DUMP_WORDS = 2048;
  localparam int EXPECT_WORDS = 32;

  // A power-up run starts with every reset already low, so that the design sees no reset edge.
  function automatic bit power_up_run();
    return $test$plusargs("test=power_up");
  endfunction

  // DUT PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = !power_up_run();
  logic        fe_clk = 1'b0;
  logic        fe_rst_n = !power_up_run();
  logic        hclk = 1'b0;
  logic        hresetn = !power_up_run();
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        pilot_valid = 1'b0;
  logic        pilot_ready;
  logic [31:0] pilot_data = 32'h0;
  logic        pilot_first = 1'b0;
  logic [9:0]  pilot_frame = 10'h0;
  logic [4:0]  pilot_slot = 5'h0;
  logic [2:0]  pilot_symbol = 3'h0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = HSIZE_WORD;
  logic [31:0] ahb_hwdata = 32'h0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        bist_en = 1'b0;
  logic [3:0]  bist_sel = 4'h0;
  logic [8:0]  bist_addr = 9'h0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [63:0] bist_din = 64'h0;
  logic [63:0] bist_bm = 64'h0;
  logic [63:0] bist_dout;

  sfn_echo dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fe_clk        (fe_clk),
    .fe_rst_n      (fe_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .pilot_valid   (pilot_valid),
    .pilot_ready   (pilot_ready),
    .pilot_data    (pilot_data),
    .pilot_first   (pilot_first),
    .pilot_frame   (pilot_frame),
    .pilot_slot    (pilot_slot),
    .pilot_symbol  (pilot_symbol),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .bist_en       (bist_en),
    .bist_sel      (bist_sel),
    .bist_addr     (bist_addr),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_din      (bist_din),
    .bist_bm       (bist_bm),
    .bist_dout     (bist_dout)
  );

  // RESULT COUNTS
  string test_name = "";
  int failures = 0;
  int checks = 0;
  int ahb_transfers = 0;
  int ahb_error_responses = 0;
  int pilot_words_taken = 0;
  int symbols_sent = 0;
  int pilot_stalls = 0;
  int records_compared = 0;
  int records_lost = 0;
  int memory_words_compared = 0;
  int core_resets = 0;
  int fe_resets = 0;
  int hresets = 0;
  bit bench_done = 1'b0;

  bit finish_requested = 1'b0;

  task automatic finish_bench();
    finish_requested = 1'b1;
    wait (bench_done);
  endtask

  initial begin
    wait (finish_requested);
    bench_done = 1'b1;
    $display("SUMMARY %s: %0d checks, %0d failures", test_name, checks, failures);
    $display("SUMMARY %s: %0d AHB transfers (%0d ERROR), %0d pilot words taken, %0d symbols sent, %0d stall cycles",
             test_name, ahb_transfers, ahb_error_responses, pilot_words_taken, symbols_sent, pilot_stalls);
    $display("SUMMARY %s: %0d report records compared, %0d lost in flushes, %0d memory words compared",
             test_name, records_compared, records_lost, memory_words_compared);
    $display("SUMMARY %s: resets applied core %0d, fe %0d, ahb %0d", test_name, core_resets, fe_resets, hresets);
    if (failures == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      if (checks == 0) $display("ERROR: no check was made");
      $display("BENCH FAIL");
    end
    $finish;
  end

  task automatic fail(input string message);
    failures++;
    $display("ERROR %t: %s", $realtime, message);
  endtask

  initial begin
    wait (failures >= ERROR_LIMIT);
    $display("ERROR: stopping after %0d failures", failures);
    finish_requested = 1'b1;
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  task automatic check_value(input string what, input logic [63:0] got, input logic [63:0] expected);
    checks++;
    if (got !== expected) fail($sformatf("%s is %h, expected %h", what, got, expected));
  endtask

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // CLOCKS
  realtime core_period = DEFAULT_CORE_PERIOD;
  bit core_clock_held = 1'b0;  // core_clk falls and stays low

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = DEFAULT_CORE_PERIOD;
    forever #(core_period / 2.0) core_clk = !core_clk && !core_clock_held;
  end

  initial begin
    #3.1;
    forever #(FE_PERIOD / 2.0) fe_clk = ~fe_clk;
  end

  initial begin
    #(HCLK_START);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  int fe_cycle = 0;
  always @(posedge fe_clk) fe_cycle <= fe_cycle + 1;

  // The bench drives and samples a fixed delay after each rising edge, so that no drive can race
  // the design's flops at the edge, and its monitors sample on the falling edge.
  localparam realtime DRIVE_DELAY = 1.0;

  task automatic core_step();
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic fe_step();
    @(posedge fe_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic hclk_step();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // Long waits sleep through the cycles, since a process woken at every edge slows the simulation.
  task automatic core_cycles(input int count);
    if (count > 1) #((count - 1) * core_period);
    if (count > 0) core_step();
  endtask

  task automatic hclk_cycles(input int count);
    if (count > 1) #((count - 1) * HCLK_PERIOD);
    if (count > 0) hclk_step();
  endtask

  // WATCHDOG
  realtime watchdog_ns = 2.0e6;  // absolute deadline, moved on by each test

  initial begin
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: %s did not finish by %0.0f us", test_name, watchdog_ns / 1000.0));
        finish_requested = 1'b1;
      end
    end
  end

  // CASE FILES
  string case_name = "";
  bit case_ok = 1'b0;
  logic [44:0] config_file [CONFIG_CAPACITY];
  logic [64:0] symbol_file [SYMBOL_CAPACITY];
  logic [32:0] subcarrier_file [SUBCARRIER_CAPACITY];
  logic [32:0] report_file [REPORT_CAPACITY];
  logic [64:0] profile_file [DUMP_WORDS];
  logic [32:0] residual_file [DUMP_WORDS];
  logic [32:0] expect_file [EXPECT_WORDS];
  int config_count = 0;
  int symbol_count = 0;
  int subcarrier_count = 0;
  int report_count = 0;
  int expected_records = 0;
  int symbol_data_base [SYMBOL_CAPACITY];
  bit case_real_time = 1'b0;
  int case_length = 40;
  int case_limit = 0;
  int case_cell_id = 0;
  bit case_presets_estimate = 1'b0;
  logic [39:0] case_map = 40'h0;  // subframes of frames 0 to 3 mod 4

  // Count the data lines of a case file and reject any line that is not plain hex of the given width.
  task automatic scan_hex_file(input string path, input int digits, output int lines, output bit ok);
    int descriptor;
    int status;
    int line_number;
    string text;
    lines = 0;
    ok = 1'b1;
    line_number = 0;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) begin
      fail($sformatf("case file %s is missing", path));
      ok = 1'b0;
      return;
    end
    while (!$feof(descriptor)) begin
      text = "";
      status = $fgets(text, descriptor);
      if (status == 0) break;
      line_number++;
      while (text.len() > 0 && (text[text.len() - 1] == "\n" || text[text.len() - 1] == "\r" ||
                                text[text.len() - 1] == " ")) begin
        text = text.substr(0, text.len() - 2);
      end
      if (text.len() == 0) continue;
      if (text.len() >= 2 && text.substr(0, 1) == "//") continue;
      if (text.len() != digits) begin
        fail($sformatf("%s line %0d has %0d characters, expected %0d hex digits", path, line_number,
                       text.len(), digits));
        ok = 1'b0;
        break;
      end
      for (int position = 0; position < text.len(); position++) begin
        byte character = text[position];
        if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
              (character >= "A" && character <= "F"))) begin
          fail($sformatf("%s line %0d is not hex: %s", path, line_number, text));
          ok = 1'b0;
          break;
        end
      end
      if (!ok) break;
      lines++;
    end
    $fclose(descriptor);
  endtask

  string load_request = "";
  bit load_pending = 1'b0;

  task automatic load_case(input string name);
    load_request = name;
    load_pending = 1'b1;
    wait (!load_pending);
  endtask

  initial begin
    forever begin
      wait (load_pending);
      load_case_files(load_request);
      load_pending = 1'b0;
    end
  end

  task automatic load_case_files(input string name);
    string directory;
    int lines;
    bit ok;
    int loaded;
    int data_symbols;
    int expected_lines;
    logic [63:0] descriptor;

    case_name = name;
    case_ok = 1'b0;
    directory = {"tests/cases/", name, "/"};

    // config
    for (int index = 0; index < CONFIG_CAPACITY; index++) config_file[index] = {1'b1, 44'h0};
    scan_hex_file({directory, "config.hex"}, 11, lines, ok);
    if (!ok) return;
    if (lines > CONFIG_CAPACITY) begin
      fail($sformatf("%sconfig.hex has %0d lines, more than the bench holds", directory, lines));
      return;
    end
    $readmemh({directory, "config.hex"}, config_file);
    config_count = -1;
    for (int index = 0; index < lines; index++) begin
      if (config_file[index][44]) begin
        fail($sformatf("%sconfig.hex line %0d was not loaded", directory, index));
        return;
      end
      if (config_file[index][43:32] == 12'hFFF) begin
        config_count = index;
        break;
      end
    end
    if (config_count < 0) begin
      fail($sformatf("%sconfig.hex has no end line with address FFF", directory));
      return;
    end

    // symbols
    for (int index = 0; index < SYMBOL_CAPACITY; index++) symbol_file[index] = {1'b1, 64'h0};
    scan_hex_file({directory, "symbols.hex"}, 16, lines, ok);
    if (!ok) return;
    if (lines > SYMBOL_CAPACITY) begin
      fail($sformatf("%ssymbols.hex has %0d lines, more than the bench holds", directory, lines));
      return;
    end
    $readmemh({directory, "symbols.hex"}, symbol_file);
    symbol_count = -1;
    data_symbols = 0;
    for (int index = 0; index < lines; index++) begin
      descriptor = symbol_file[index][63:0];
      if (symbol_file[index][64]) begin
        fail($sformatf("%ssymbols.hex line %0d was not loaded", directory, index));
        return;
      end
      if (descriptor == {64{1'b1}}) begin
        symbol_count = index;
        break;
      end
      if (descriptor[31:20] != 0 || descriptor[63:48] != 0 || descriptor[47:32] == 0) begin
        fail($sformatf("%ssymbols.hex line %0d has an invalid value %h", directory, index, descriptor));
        return;
      end
      symbol_data_base[index] = data_symbols * SYMBOL_WORDS;
      if (descriptor[18]) data_symbols++;
    end
    if (symbol_count < 0) begin
      fail($sformatf("%ssymbols.hex has no end line", directory));
      return;
    end

    // subcarriers
    expected_lines = data_symbols * SYMBOL_WORDS;
    if (expected_lines > SUBCARRIER_CAPACITY) begin
      fail($sformatf("%s needs %0d subcarrier words, more than the bench holds", name, expected_lines));
      return;
    end
    subcarrier_count = 0;
    if (expected_lines > 0) begin
      for (int index = 0; index < SUBCARRIER_CAPACITY; index++) subcarrier_file[index] = {1'b1, 32'h0};
      scan_hex_file({directory, "subcarriers.hex"}, 8, lines, ok);
      if (!ok) return;
      if (lines != expected_lines) begin
        fail($sformatf("%ssubcarriers.hex has %0d lines, expected %0d", directory, lines, expected_lines));
        return;
      end
      $readmemh({directory, "subcarriers.hex"}, subcarrier_file);
      for (int index = 0; index < lines; index++) begin
        if (subcarrier_file[index][32]) begin
          fail($sformatf("%ssubcarriers.hex line %0d was not loaded", directory, index));
          return;
        end
      end
      subcarrier_count = lines;
    end

    // expected counters
    for (int index = 0; index < EXPECT_WORDS; index++) expect_file[index] = {1'b1, 32'h0};
    scan_hex_file({directory, "expect.hex"}, 8, lines, ok);
    if (!ok) return;
    if (lines != EXPECT_WORDS) begin
      fail($sformatf("%sexpect.hex has %0d lines, expected %0d", directory, lines, EXPECT_WORDS));
      return;
    end
    $readmemh({directory, "expect.hex"}, expect_file);
    for (int index = 0; index < EXPECT_WORDS; index++) begin
      if (expect_file[index][32]) begin
        fail($sformatf("%sexpect.hex line %0d was not loaded", directory, index));
        return;
      end
    end

    // reports
    report_count = int'(expect_file[0][31:0]);
    if (report_count % RECORD_WORDS != 0 || report_count > REPORT_CAPACITY) begin
      fail($sformatf("%s expects %0d report words, not whole records", name, report_count));
      return;
    end
    expected_records = report_count / RECORD_WORDS;
    for (int index = 0; index < REPORT_CAPACITY; index++) report_file[index] = {1'b1, 32'h0};
    scan_hex_file({directory, "reports.hex"}, 8, lines, ok);
    if (!ok) return;
    if (lines != report_count) begin
      fail($sformatf("%sreports.hex has %0d lines, expect.hex says %0d", directory, lines, report_count));
      return;
    end
    if (lines > 0) $readmemh({directory, "reports.hex"}, report_file);
    for (int index = 0; index < lines; index++) begin
      if (report_file[index][32]) begin
        fail($sformatf("%sreports.hex line %0d was not loaded", directory, index));
        return;
      end
    end

    // memory contents
    for (int index = 0; index < DUMP_WORDS; index++) profile_file[index] = {1'b1, 64'h0};
    scan_hex_file({directory, "profile.hex"}, 16, lines, ok);
    if (!ok) return;
    if (lines != DUMP_WORDS) begin
      fail($sformatf("%sprofile.hex has %0d lines, expected %0d", directory, lines, DUMP_WORDS));
      return;
    end
    $readmemh({directory, "profile.hex"}, profile_file);
    for (int index = 0; index < DUMP_WORDS; index++) residual_file[index] = {1'b1, 32'h0};
    scan_hex_file({directory, "residual.hex"}, 8, lines, ok);
    if (!ok) return;
    if (lines != DUMP_WORDS) begin
      fail($sformatf("%sresidual.hex has %0d lines, expected %0d", directory, lines, DUMP_WORDS));
      return;
    end
    $readmemh({directory, "residual.hex"}, residual_file);
    loaded = 0;
    for (int index = 0; index < DUMP_WORDS; index++) begin
      if (!profile_file[index][64] && !residual_file[index][32]) loaded++;
    end
    if (loaded != DUMP_WORDS) begin
      fail($sformatf("%s memory files loaded %0d of %0d words", name, loaded, DUMP_WORDS));
      return;
    end

    // configuration used by the bench
    case_length = 40;
    case_limit = 0;
    case_cell_id = 0;
    case_presets_estimate = 1'b0;
    case_map = 40'h0;
    for (int index = 0; index < config_count; index++) begin
      logic [11:0] address;
      logic [31:0] value;
      address = config_file[index][43:32];
      value = config_file[index][31:0];
      if (address == INT_CONFIG) begin
        case_length = (value[5:0] == 0) ? 1 : (value[5:0] > 40) ? 40 : int'(value[5:0]);
        case_limit = int'(value[14:8]);
      end
      if (address == MBSFN_ID) case_cell_id = int'(value[7:0]);
      if (address == MBSFN_MAP0) case_map[29:0] = value[29:0];
      if (address == MBSFN_MAP1) case_map[39:30] = value[9:0];
      if (address >= SITE_TRACK && address < SITE_TRACK + 64 && value[31:16] != 0) case_presets_estimate = 1'b1;
    end

    // spacing
    case_real_time = symbol_count > 1;
    for (int index = 0; index + 1 < symbol_count; index++) begin
      if (symbol_time(symbol_file[index + 1][63:0]) != (symbol_time(symbol_file[index][63:0]) + 1) % 122880) begin
        case_real_time = 1'b0;
      end
    end

    case_ok = 1'b1;
    $display("CASE %s: %0d register writes, %0d symbols (%s spacing), %0d report words, %0d subcarrier words",
             name, config_count, symbol_count, case_real_time ? "real" : "compressed", report_count,
             subcarrier_count);
  endtask

  // SYMBOL TAGS
  function automatic int symbol_subframe(input logic [63:0] descriptor);
    return (10 * int'(descriptor[9:0]) + int'(descriptor[14:10]) / 2) % 10240;
  endfunction

  function automatic int symbol_time(input logic [63:0] descriptor);
    return (12 * symbol_subframe(descriptor) + 6 * (int'(descriptor[14:10]) % 2) + int'(descriptor[17:15])) % 122880;
  endfunction

  function automatic bit reference_position(input logic [63:0] descriptor);
    bit odd_slot;
    odd_slot = descriptor[10];
    return (!odd_slot && descriptor[17:15] == 3'd2) || (odd_slot && (descriptor[17:15] == 3'd0 || descriptor[17:15] == 3'd4));
  endfunction

  // A reference position in a mapped subframe is stored in a pilot bank, so these keep the
  // compressed spacing. Other symbols follow each other with a short gap.
  function automatic bit stored_symbol(input logic [63:0] descriptor);
    int frame_type;
    int subframe;
    frame_type = int'(descriptor[9:0]) % 4;
    subframe = int'(descriptor[14:10]) / 2;
    return reference_position(descriptor) && case_map[10 * frame_type + subframe];
  endfunction

  function automatic logic [63:0] make_descriptor(input int frame, input int slot, input int symbol, input int words);
    logic [63:0] descriptor;
    descriptor = 64'h0;
    descriptor[9:0] = frame[9:0];
    descriptor[14:10] = slot[4:0];
    descriptor[17:15] = symbol[2:0];
    descriptor[47:32] = words[15:0];
    return descriptor;
  endfunction

  // AHB PHANTOM SLAVE
  // Transfers to other slaves are left on the bus between accesses, and this stand-in for
  // the other slave inserts wait states so that the block sees HREADY low while not selected.
  logic other_data_phase = 1'b0;
  int other_waits = 0;

  assign ahb_hready = other_data_phase ? (other_waits == 0) : ahb_hreadyout;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      other_data_phase <= 1'b0;
      other_waits <= 0;
    end else if (ahb_hready) begin
      other_data_phase <= !ahb_hsel && ahb_htrans[1];
      other_waits <= random_below(3);
    end else if (other_waits > 0) begin
      other_waits <= other_waits - 1;
    end
  end

  // AHB MASTER
  bit bus_taken = 1'b0;
  bit hreset_active = 1'b0;
  logic [31:0] irq_enable_value = 32'h0;

  task automatic drive_bus_idle();
    int choice;
    choice = random_below(3);
    ahb_hsel <= (choice == 1);
    ahb_htrans <= (choice == 0) ? HTRANS_NONSEQ : HTRANS_IDLE;
    ahb_haddr <= random32() & 12'hFFC;
    ahb_hwrite <= random32() & 1;
    ahb_hsize <= HSIZE_WORD;
  endtask

  // A transfer cut by hresetn returns aborted, and its caller waits while the reset sequence
  // drives the bus itself.
  logic [11:0] request_address = 12'h0;
  logic request_write = 1'b0;
  logic [2:0] request_size = HSIZE_WORD;
  logic [1:0] request_transfer = HTRANS_IDLE;
  logic [31:0] request_data = 32'h0;
  bit request_at_edge = 1'b0;
  bit request_pending = 1'b0;
  logic [31:0] response_data = 32'h0;
  logic response_error = 1'b0;
  bit response_aborted = 1'b0;

  task automatic ahb_transfer(input logic [11:0] address, input logic write, input logic [2:0] size,
                              input logic [1:0] transfer, input logic [31:0] write_data, input bit at_edge,
                              output logic [31:0] read_data, output logic error, output bit aborted);
    request_address = address;
    request_write = write;
    request_size = size;
    request_transfer = transfer;
    request_data = write_data;
    request_at_edge = at_edge;
    request_pending = 1'b1;
    wait (!request_pending);
    read_data = response_data;
    error = response_error;
    aborted = response_aborted;
  endtask

  // Every transfer runs in this one process, so that its code is not repeated at each call.
  initial begin
    forever begin
      wait (request_pending);
      ahb_transfer_cycles(request_address, request_write, request_size, request_transfer, request_data,
                          request_at_edge, response_data, response_error, response_aborted);
      request_pending = 1'b0;
    end
  end

  task automatic ahb_transfer_cycles(input logic [11:0] address, input logic write, input logic [2:0] size,
                                     input logic [1:0] transfer, input logic [31:0] write_data, input bit at_edge,
                                     output logic [31:0] read_data, output logic error, output bit aborted);
    int waits;
    logic ready;
    read_data = 32'h0;
    error = 1'b0;
    aborted = 1'b0;
    if (!at_edge) hclk_step();
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= transfer;
    ahb_hwrite <= write;
    ahb_hsize <= size;

    // address phase
    waits = 0;
    do begin
      ready = ahb_hready;
      hclk_step();
      waits++;
      if (!hresetn) aborted = 1'b1;
    end while (!aborted && !ready && waits < AHB_HANG_CYCLES);

    // data phase
    if (!aborted) begin
      drive_bus_idle();
      ahb_hwdata <= write_data;
      waits = 0;
      do begin
        ready = ahb_hready;
        read_data = ahb_hrdata;
        error = ahb_hresp;
        hclk_step();
        waits++;
        if (!hresetn) aborted = 1'b1;
      end while (!aborted && !ready && waits < AHB_HANG_CYCLES);
      if (!aborted && !ready) begin
        fail($sformatf("AHB access to %h hangs for %0d cycles", address, waits));
      end
      ahb_hwdata <= random32();
    end

    if (aborted) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
      read_data = 32'h0;
      error = 1'b1;
    end
    ahb_transfers++;
    if (error && !aborted) ahb_error_responses++;
  endtask

  task automatic bus_acquire();
    while (bus_taken || hreset_active) hclk_step();
    bus_taken = 1'b1;
  endtask

  task automatic bus_release();
    bus_taken = 1'b0;
  endtask

  task automatic ahb_access(input logic [11:0] address, input logic write, input logic [2:0] size,
                            input logic [31:0] write_data, output logic [31:0] read_data, output logic error,
                            output bit aborted);
    bus_acquire();
    ahb_transfer(address, write, size, HTRANS_NONSEQ, write_data, 1'b0, read_data, error, aborted);
    if (aborted) wait (!hreset_active);
    bus_release();
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    bit aborted;
    ahb_access(address, 1'b1, HSIZE_WORD, data, unused, error, aborted);
    if (address == IRQ_ENABLE && !error) irq_enable_value = data;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    bit aborted;
    ahb_access(address, 1'b0, HSIZE_WORD, 32'h0, data, error, aborted);
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic error;
    ahb_write(address, data, error);
    check(!error, $sformatf("write of %h to %h ended with ERROR", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_read(address, data, error);
    check(!error, $sformatf("read of %h ended with ERROR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    check_value(name, data & mask, expected & mask);
  endtask

  // After a core reset the slave answers ERROR until the flush ends, so poll.
  task automatic reg_write_retry(input logic [11:0] address, input logic [31:0] data);
    logic error;
    int tries;
    tries = 0;
    do begin
      ahb_write(address, data, error);
      tries++;
    end while (error && tries < 200);
    check(!error, $sformatf("write to %h still ends with ERROR after %0d tries", address, tries));
  endtask

  task automatic reg_read_retry(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int tries;
    tries = 0;
    do begin
      ahb_read(address, data, error);
      tries++;
    end while (error && tries < 200);
    check(!error, $sformatf("read of %h still ends with ERROR after %0d tries", address, tries));
  endtask

  // AHB PROTOCOL CHECKS
  // The monitors start once the first reset has reached every flop.
  bit checks_armed = 1'b0;
  initial #(200.0) checks_armed = 1'b1;

  logic monitor_active = 1'b0;
  logic monitor_fabric = 1'b0;
  logic monitor_word = 1'b0;
  logic monitor_error_cycle = 1'b0;
  int monitor_waits = 0;
  logic [11:0] monitor_address = 12'h0;

  always @(negedge hclk) begin
    if (!checks_armed) begin
      monitor_active <= 1'b0;
    end else if (!hresetn) begin
      assert (ahb_hreadyout) else fail("HREADYOUT low while hresetn is asserted");
      monitor_active <= 1'b0;
      monitor_error_cycle <= 1'b0;
      monitor_waits <= 0;
    end else begin
      if (!monitor_active) begin
        assert (ahb_hreadyout && !ahb_hresp)
          else fail($sformatf("response HREADYOUT %b HRESP %b without a selected transfer", ahb_hreadyout, ahb_hresp));
      end else if (monitor_error_cycle) begin
        assert (ahb_hresp && ahb_hreadyout)
          else fail($sformatf("ERROR response to %h is not two cycles long", monitor_address));
      end else if (ahb_hresp) begin
        assert (!ahb_hreadyout) else fail($sformatf("ERROR response to %h without its first cycle", monitor_address));
      end else if (!ahb_hreadyout) begin
        assert (!(monitor_fabric && monitor_word))
          else fail($sformatf("wait state on fabric register %h", monitor_address));
      end else begin
        assert (monitor_word) else fail($sformatf("byte or halfword access to %h ended with OKAY", monitor_address));
      end
      monitor_error_cycle <= monitor_active && ahb_hresp && !ahb_hreadyout;
      if (monitor_active && !ahb_hready) begin
        monitor_waits <= monitor_waits + 1;
        assert (monitor_waits < AHB_HANG_CYCLES)
          else fail($sformatf("HREADYOUT low for %0d cycles on %h", monitor_waits, monitor_address));
      end
      if (ahb_hready) begin
        monitor_active <= ahb_hsel && ahb_htrans[1];
        monitor_fabric <= ahb_haddr < 12'h014;
        monitor_word <= ahb_hsize == HSIZE_WORD;
        monitor_address <= ahb_haddr;
        monitor_waits <= 0;
      end
    end
  end

  // PILOT HANDSHAKE CHECKS
  bit expect_pilot_ready = 1'b0;
  logic held_valid = 1'b0;
  logic [31:0] held_data = 32'h0;
  logic held_first = 1'b0;
  logic [17:0] held_tags = 18'h0;
  int core_reset_fe_edges = 0;

  always @(negedge fe_clk) begin
    if (held_valid && fe_rst_n && checks_armed) begin
      assert (pilot_valid && pilot_data == held_data && pilot_first == held_first &&
              (!held_first || {pilot_frame, pilot_slot, pilot_symbol} == held_tags))
        else fail("pilot word dropped or changed before it was taken");
    end
    held_valid <= pilot_valid && !pilot_ready && fe_rst_n;
    held_data <= pilot_data;
    held_first <= pilot_first;
    held_tags <= {pilot_frame, pilot_slot, pilot_symbol};

    if (pilot_valid && pilot_ready) pilot_words_taken <= pilot_words_taken + 1;
    if (!fe_rst_n && checks_armed) begin
      assert (!pilot_ready) else fail("pilot_ready high while fe_rst_n is asserted");
    end

    // The fe side learns of a core reset through a two-stage flag, so three cycles are allowed.
    core_reset_fe_edges <= core_rst_n ? 0 : core_reset_fe_edges + 1;
    if (!core_rst_n && core_reset_fe_edges >= 3 && checks_armed) begin
      assert (!pilot_ready) else fail("pilot_ready high while core_rst_n is asserted");
    end

    if (pilot_valid && !pilot_ready && fe_rst_n) begin
      pilot_stalls <= pilot_stalls + 1;
      if (expect_pilot_ready) fail("pilot_ready low in normal operation");
    end
  end

  // PILOT STREAM
  logic [31:0] sent_words [SYMBOL_WORDS];
  logic [31:0] last_accepted_words [SYMBOL_WORDS];
  logic [63:0] last_accepted_descriptor = 64'h0;
  int accepted_sent = 0;
  realtime accepted_start [$];
  realtime accepted_end [$];
  logic [63:0] accepted_descriptor [$];
  int stream_word = -1;         // word of the symbol in progress, -1 between symbols
  int stream_index = -1;
  bit stream_stop = 1'b0;
  int cut_symbol = -1;          // symbol of the case cut by an fe_clk reset and sent again
  int cut_word = 0;

  task automatic drive_pilot_idle();
    logic [31:0] noise;
    noise = random32();
    pilot_valid <= 1'b0;
    pilot_first <= noise[31];
    pilot_data <= random32();
    pilot_frame <= noise[9:0];
    pilot_slot <= noise[14:10];
    pilot_symbol <= noise[17:15];
  endtask

  task automatic fe_wait_until(input int target);
    drive_pilot_idle();
    if (target - fe_cycle > 2) #((target - fe_cycle - 2) * FE_PERIOD);
    while (fe_cycle < target) begin
      fe_step();
      drive_pilot_idle();
    end
  endtask

  task automatic fe_idle(input int cycles);
    fe_wait_until(fe_cycle + cycles);
  endtask

  // SYMBOL WORDS
  // Bit 20 of a descriptor, never set in a case file, selects words that depend only on their position.
  localparam int PATTERN_FLAG = 20;

  function automatic logic [31:0] pattern_word(input int word);
    logic [31:0] value;
    value = (word + 1) * 32'h9E37_79B9;
    value = value ^ (value >> 16);
    value = value * 32'h85EB_CA6B;
    return value ^ (value >> 13);
  endfunction

  task automatic send_words(input logic [63:0] descriptor, input int data_base, input int word_limit);
    int count;
    logic [31:0] data;
    logic [31:0] noise;
    logic ready;
    count = int'(descriptor[47:32]);
    if (count > word_limit) count = word_limit;
    for (int word = 0; word < count; word++) begin
      if (descriptor[18] && word < SYMBOL_WORDS) data = subcarrier_file[data_base + word][31:0];
      else if (descriptor[PATTERN_FLAG]) data = pattern_word(word);
      else data = random32();
      noise = random32();
      pilot_valid <= 1'b1;
      pilot_data <= data;
      pilot_first <= (word == 0);
      if (word == 0) begin
        pilot_frame <= descriptor[9:0];
        pilot_slot <= descriptor[14:10];
        pilot_symbol <= descriptor[17:15];
      end else begin
        pilot_frame <= noise[9:0];
        pilot_slot <= noise[14:10];
        pilot_symbol <= noise[17:15];
      end
      stream_word = word;
      do begin
        ready = pilot_ready;
        fe_step();
      end while (!ready);
      if (word < SYMBOL_WORDS) sent_words[word] = data;
    end
    stream_word = -1;
    drive_pilot_idle();
  endtask

  task automatic note_accepted(input logic [63:0] descriptor, input realtime start);
    accepted_start.push_back(start);
    accepted_end.push_back($realtime);
    accepted_descriptor.push_back(descriptor);
    last_accepted_descriptor = descriptor;
    for (int word = 0; word < SYMBOL_WORDS; word++) last_accepted_words[word] = sent_words[word];
    accepted_sent++;
  endtask

  task automatic fe_reset_now();
    fe_rst_n = 1'b0;
    fe_resets++;
    #(FE_RESET_LENGTH);
    fe_rst_n = 1'b1;
  endtask

  // Compressed spacing keeps stored symbols 20,160 core cycles apart, which two pilot banks cover
  // without a drop, and packs the others.
  int stream_first = 0;
  int stream_last = 0;
  bit stream_pending = 1'b0;

  task automatic stream_case(input int first, input int last);
    stream_first = first;
    stream_last = last;
    stream_pending = 1'b1;
    wait (!stream_pending);
  endtask

  initial begin
    forever begin
      wait (stream_pending);
      stream_case_symbols(stream_first, stream_last);
      stream_pending = 1'b0;
    end
  end

  task automatic stream_case_symbols(input int first, input int last);
    int next_start;
    int last_reference;
    int earliest;
    realtime start;
    logic [63:0] descriptor;
    next_start = fe_cycle;
    last_reference = fe_cycle - COMPRESSED_SLOT_CYCLES;
    for (int index = first; index < last && !stream_stop; index++) begin
      descriptor = symbol_file[index][63:0];
      earliest = next_start;
      if (!case_real_time && stored_symbol(descriptor) && last_reference + COMPRESSED_SLOT_CYCLES > earliest) begin
        earliest = last_reference + COMPRESSED_SLOT_CYCLES;
      end
      fe_wait_until(earliest);
      next_start = fe_cycle + (case_real_time ? REAL_SLOT_CYCLES : 0);
      if (stored_symbol(descriptor)) last_reference = fe_cycle;
      stream_index = index;
      start = $realtime;

      if (index == cut_symbol) begin
        send_words(descriptor, symbol_data_base[index], cut_word);
        #(random_below(1000) * FE_PERIOD / 1000.0);
        fe_reset_now();
        $display("NOTE %t: fe_rst_n cut symbol %0d after %0d words and it is sent again", $realtime, index, cut_word);
        start = $realtime;
        last_reference = fe_cycle;
      end

      send_words(descriptor, symbol_data_base[index], 1 << 16);
      symbols_sent++;
      if (descriptor[19]) note_accepted(descriptor, start);
      if (!case_real_time) next_start = fe_cycle + IDLE_GAP_CYCLES;
    end
    stream_index = -1;
  endtask

  task automatic send_leading_words();
    logic ready;
    for (int word = 0; word < LEADING_WORDS; word++) begin
      logic [31:0] noise;
      noise = random32();
      pilot_valid <= 1'b1;
      pilot_first <= 1'b0;
      pilot_data <= random32();
      pilot_frame <= noise[9:0];
      pilot_slot <= noise[14:10];
      pilot_symbol <= noise[17:15];
      do begin
        ready = pilot_ready;
        fe_step();
      end while (!ready);
    end
    drive_pilot_idle();
    fe_idle(IDLE_GAP_CYCLES);
  endtask

  // MEMORY TEST PORT
  logic [63:0] bist_result [BANK_WORDS];

  task automatic bist_idle_drive();
    bist_men <= 1'b0;
    bist_wen <= random32() & 1;
    bist_ren <= random32() & 1;
    bist_addr <= random32();
    bist_sel <= random32();
    bist_din <= {random32(), random32()};
    bist_bm <= {random32(), random32()};
  endtask

  task automatic bist_enter();
    core_step();
    bist_en <= 1'b1;
    bist_idle_drive();
    repeat (4) core_step();
  endtask

  task automatic bist_exit();
    bist_idle_drive();
    core_step();
    bist_en <= 1'b0;
    core_step();
  endtask

  function automatic logic [63:0] bist_pattern(input int select, input int address, input int seed);
    logic [31:0] low;
    logic [31:0] high;
    low = {select[3:0], address[8:0], 3'b101, ~address[7:0], seed[7:0]} ^ (seed * 32'h9E37_79B9);
    high = {address[8:0], select[3:0], seed[11:0], ~address[6:0]} ^ (seed * 32'h85EB_CA6B);
    if (select >= 4) high = 32'h0;
    return {high, low};
  endfunction

  // BLOCK WRITE
  task automatic bist_write_block(input int select, input int count, input int seed, input logic [63:0] mask);
    for (int address = 0; address < count; address++) begin
      bist_men <= 1'b1;
      bist_wen <= 1'b1;
      bist_ren <= 1'b0;
      bist_sel <= select[3:0];
      bist_addr <= address[8:0];
      bist_din <= bist_pattern(select, address, seed) | ((select >= 4) ? {random32(), 32'h0} : 64'h0);
      bist_bm <= mask;
      core_step();
    end
    bist_idle_drive();
    core_step();
  endtask

  // Reads count words from address 0 at one per cycle into bist_result. A request driven after
  // one edge is sampled at the next, and its data is on bist_dout in the fourth cycle after that.
  task automatic bist_read_block(input int select, input int count);
    for (int step = 0; step < count + 3; step++) begin
      if (step < count) begin
        bist_men <= 1'b1;
        bist_wen <= 1'b0;
        bist_ren <= 1'b1;
        bist_sel <= select[3:0];
        bist_addr <= step[8:0];
        bist_din <= {random32(), random32()};
        bist_bm <= {random32(), random32()};
      end else begin
        bist_idle_drive();
      end
      core_step();
      if (step >= 3) bist_result[step - 3] = bist_dout;
    end
  endtask

  // GOLD DESCRAMBLING
  logic [31:0] expected_pilots [PILOTS];

  // Only a word of (-32768, -32768) reaches +32768.
  function automatic int saturate16(input int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  task automatic descramble_last_accepted();
    bit x1 [2600];
    bit x2 [2600];
    logic [30:0] seed;
    int c_init;
    int slot;
    int symbol;
    int odd_type;
    slot = int'(last_accepted_descriptor[14:10]);
    symbol = int'(last_accepted_descriptor[17:15]);
    c_init = 512 * (7 * (slot + 1) + symbol + 1) * (2 * case_cell_id + 1) + case_cell_id;
    seed = c_init[30:0];
    for (int index = 0; index < 31; index++) begin
      x1[index] = (index == 0);
      x2[index] = seed[index];
    end
    for (int index = 0; index + 31 < 2600; index++) begin
      x1[index + 31] = x1[index + 3] ^ x1[index];
      x2[index + 31] = x2[index + 3] ^ x2[index + 2] ^ x2[index + 1] ^ x2[index];
    end
    odd_type = (slot % 2 == 1 && symbol == 0) ? 1 : 0;
    for (int pilot = 0; pilot < PILOTS; pilot++) begin
      int c0;
      int c1;
      int a;
      int b;
      int y_i;
      int y_q;
      logic [31:0] word;
      c0 = (x1[2 * pilot + 360 + 1600] ^ x2[2 * pilot + 360 + 1600]) ? -1 : 1;
      c1 = (x1[2 * pilot + 361 + 1600] ^ x2[2 * pilot + 361 + 1600]) ? -1 : 1;
      word = last_accepted_words[2 * pilot + odd_type];
      a = int'($signed(word[15:0]));
      b = int'($signed(word[31:16]));
      y_i = saturate16((a * c0 + b * c1) >>> 1);
      y_q = saturate16((b * c0 - a * c1) >>> 1);
      expected_pilots[pilot] = {y_q[15:0], y_i[15:0]};
    end
  endtask

  // MEMORY COMPARISON
  bit memory_check_pending = 1'b0;

  task automatic check_memories();
    memory_check_pending = 1'b1;
    wait (!memory_check_pending);
  endtask

  initial begin
    forever begin
      wait (memory_check_pending);
      compare_memories();
      memory_check_pending = 1'b0;
    end
  end

  task automatic compare_memories();
    int mismatches;
    int pilot_bank;
    bit pilot_match [2];
    logic [63:0] expected;

    bist_enter();

    // accumulator and residual banks
    for (int select = 0; select < 8; select++) begin
      bist_read_block(select, BANK_WORDS);
      mismatches = 0;
      for (int address = 0; address < BANK_WORDS; address++) begin
        if (select < 4) expected = profile_file[select * BANK_WORDS + address][63:0];
        else expected = {32'h0, residual_file[(select - 4) * BANK_WORDS + address][31:0]};
        memory_words_compared++;
        if (bist_result[address] !== expected) begin
          if (mismatches < 4) begin
            $display("ERROR %t: %s bank %0d word %0d (site %0d bin %0d) is %h, expected %h", $realtime,
                     select < 4 ? "accumulator" : "residual", select % 4, address, 4 * (select % 4) + address / 128,
                     address % 128, bist_result[address], expected);
          end
          mismatches++;
        end
      end
      check(mismatches == 0, $sformatf("%s bank %0d differs in %0d of %0d words", select < 4 ? "accumulator" : "residual",
                                       select % 4, mismatches, BANK_WORDS));
    end

    // pilot banks, whose only known content is the last symbol when the case ends with one
    for (int bank = 0; bank < 2; bank++) begin
      bist_read_block(8 + bank, PILOTS);
      pilot_match[bank] = 1'b1;
      for (int address = 0; address < PILOTS; address++) begin
        check_value($sformatf("pilot bank %0d word %0d upper half", bank, address), bist_result[address][63:32], 32'h0);
      end
      if (accepted_sent > 0) begin
        descramble_last_accepted();
        for (int address = 0; address < PILOTS; address++) begin
          if (bist_result[address][31:0] !== expected_pilots[address]) pilot_match[bank] = 1'b0;
        end
      end
    end
    bist_exit();
    if (accepted_sent > 0 && case_ok && symbol_file[symbol_count - 1][19]) begin
      memory_words_compared += PILOTS;
      check(pilot_match[0] || pilot_match[1], "neither pilot bank holds the descrambled pilots of the last symbol");
    end else begin
      $display("NOTE: pilot bank contents not compared, the stream does not end with an accepted symbol");
    end
  endtask

  // REPORT READER
  bit reader_enabled = 1'b0;
  bit reader_compare = 1'b0;
  bit record_gap_allowed = 1'b0;
  int next_record = 0;
  int report_words_read = 0;
  int reader_words_in_record = 0;
  int reader_epoch = 0;
  logic [31:0] record_buffer [RECORD_WORDS];
  realtime record_time [REPORT_CAPACITY / RECORD_WORDS];

  function automatic bit record_equal(input int record);
    for (int word = 0; word < RECORD_WORDS; word++) begin
      if (record_buffer[word] !== report_file[record * RECORD_WORDS + word][31:0]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic match_record();
    int found;
    found = -1;
    checks++;
    for (int record = next_record; record < expected_records; record++) begin
      if (record_equal(record)) begin
        found = record;
        break;
      end
      if (!record_gap_allowed || record - next_record >= RECORD_GAP_LIMIT) break;
    end
    if (found < 0) begin
      if (next_record >= expected_records) begin
        fail($sformatf("extra report record %h %h %h %h %h %h", record_buffer[0], record_buffer[1], record_buffer[2],
                       record_buffer[3], record_buffer[4], record_buffer[5]));
      end else begin
        fail($sformatf("report record %0d is %h %h %h %h %h %h, expected %h %h %h %h %h %h", next_record,
                       record_buffer[0], record_buffer[1], record_buffer[2], record_buffer[3], record_buffer[4],
                       record_buffer[5], report_file[next_record * 6][31:0], report_file[next_record * 6 + 1][31:0],
                       report_file[next_record * 6 + 2][31:0], report_file[next_record * 6 + 3][31:0],
                       report_file[next_record * 6 + 4][31:0], report_file[next_record * 6 + 5][31:0]));
        next_record++;
      end
    end else begin
      records_lost += found - next_record;
      record_time[found] = $realtime;
      next_record = found + 1;
      records_compared++;
      record_gap_allowed = 1'b0;
    end
  endtask

  task automatic take_report_word(input logic [31:0] word, input int epoch);
    report_words_read++;
    if (epoch != reader_epoch) begin
      reader_words_in_record = 0;
      return;
    end
    if (!reader_compare) return;
    record_buffer[reader_words_in_record] = word;
    reader_words_in_record++;
    if (reader_words_in_record == RECORD_WORDS) begin
      reader_words_in_record = 0;
      match_record();
    end
  endtask

  // A reset that flushes the report FIFO loses whole records and any part already read.
  task automatic reports_flushed();
    reader_epoch++;
    reader_words_in_record = 0;
    record_gap_allowed = 1'b1;
  endtask

  task automatic read_report_batch(input int epoch);
    logic [31:0] level;
    logic [31:0] word;
    logic error;
    ahb_read(REPORT_LEVEL, level, error);
    if (error || epoch != reader_epoch) return;
    check(level <= FIFO_WORDS, $sformatf("REPORT_LEVEL reads %0d", level));
    check(level % RECORD_WORDS == 0, $sformatf("REPORT_LEVEL reads %0d, not whole records", level));
    if (level > 0 && irq_enable_value[0]) begin
      hclk_cycles(3);
      check(irq || epoch != reader_epoch, "irq low while the report FIFO holds words");
    end
    for (int count = 0; count < int'(level) && epoch == reader_epoch; count++) begin
      ahb_read(REPORT_DATA, word, error);
      check(!error || epoch != reader_epoch, "REPORT_DATA read ended with ERROR");
      if (error) break;
      take_report_word(word, epoch);
    end
  endtask

  // IRQ-DRIVEN SOFTWARE
  task automatic report_reader();
    logic [31:0] level;
    logic error;
    int epoch;
    forever begin
      wait (reader_enabled && irq && !hreset_active);
      epoch = reader_epoch;
      read_report_batch(epoch);

      // irq must fall once the FIFO is empty, unless a record has landed meanwhile
      hclk_cycles(4);
      if (irq && irq_enable_value == 32'h1 && epoch == reader_epoch) begin
        ahb_read(REPORT_LEVEL, level, error);
        if (!error && level == 0) begin
          hclk_cycles(3);
          ahb_read(REPORT_LEVEL, level, error);
          if (!error && level == 0 && epoch == reader_epoch && !hreset_active) begin
            check(!irq, "irq high with the report FIFO empty");
          end
        end
      end
    end
  endtask

  initial begin
    wait (test_name != "");
    report_reader();
  end

  // SOFTWARE READING AT THE END
  task automatic drain_reports();
    logic [31:0] level;
    int epoch;
    epoch = reader_epoch;
    do begin
      reg_read(REPORT_LEVEL, level);
      if (level > 0) read_report_batch(epoch);
    end while (level > 0);
  endtask

  // RESETS
  realtime core_reset_time = 0.0;

  task automatic core_reset_now();
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    core_resets++;
    reports_flushed();
    #(CORE_RESET_LENGTH);
    core_rst_n = 1'b1;
  endtask

  // The IRQ_ENABLE write after the eight cycles has its address phase on the bus as hresetn rises.
  task automatic hreset_now(input bit at_edge);
    logic [31:0] data;
    logic error;
    bit aborted;
    if (!at_edge) hclk_step();
    hreset_active = 1'b1;
    hresetn <= 1'b0;
    hresets++;
    reports_flushed();
    repeat (HRESET_CYCLES) hclk_step();
    hresetn <= 1'b1;
    ahb_transfer(IRQ_ENABLE, 1'b1, HSIZE_WORD, HTRANS_NONSEQ, irq_enable_value, 1'b1, data, error, aborted);
    check(!error && !aborted, "write in the first cycle after hresetn ended with ERROR");
    ahb_transfer(IRQ_ENABLE, 1'b0, HSIZE_WORD, HTRANS_NONSEQ, 32'h0, 1'b1, data, error, aborted);
    check(!error && data == irq_enable_value,
          $sformatf("IRQ_ENABLE reads %h after the first-cycle write of %h", data, irq_enable_value));
    ahb_transfer(ID, 1'b0, HSIZE_WORD, HTRANS_NONSEQ, 32'h0, 1'b1, data, error, aborted);
    check(!error && data == ID_VALUE, $sformatf("ID reads %h after hresetn", data));
    hreset_active = 1'b0;
  endtask

  task automatic all_reset_now();
    hclk_step();
    fork
      core_reset_now();
      fe_reset_now();
      hreset_now(1'b1);
    join
  endtask

  // The resets fall after time 0 so that the asynchronous resets see an edge. In a power-up run
  // they are already low and stay so, and the design must reset without the edge.
  task automatic start_clocks_and_resets();
    // A synchroniser that starts high lets the design's assertions judge its start values at the
    // first edge, before the reset has acted, so they wait until the resets are released.
    if (power_up_run()) $assertoff;
    #1.0;
    core_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    hresetn = 1'b0;
    drive_pilot_idle();
    bist_idle_drive();
    #(CORE_RESET_LENGTH + 40.0);
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    hclk_step();
    hresetn <= 1'b1;
    drive_bus_idle();
    core_cycles(16);
    if (power_up_run()) $asserton;
  endtask

  // CONFIGURATION
  task automatic apply_config();
    for (int index = 0; index < config_count; index++) begin
      reg_write(config_file[index][43:32], config_file[index][31:0]);
    end
  endtask

  // CASE RUN
  task automatic start_reader(input bit compare);
    next_record = 0;
    reader_words_in_record = 0;
    record_gap_allowed = 1'b0;
    reader_compare = compare;
    reader_enabled = 1'b1;
    reg_write(IRQ_ENABLE, 32'h1);
  endtask

  // Wait until the counters reach the case's values and the reports are in, then let the last
  // symbol's correlation finish when the case leaves an integration open.
  task automatic wait_case_end(input bit live_reports);
    logic [31:0] integrations;
    logic [31:0] status;
    realtime deadline;
    bit done;
    deadline = $realtime + 400000.0 * core_period;
    done = 1'b0;
    while (!done && $realtime < deadline) begin
      core_cycles(2000);
      reg_read(INTEGRATIONS, integrations);
      reg_read(STATUS, status);
      done = integrations[15:0] == expect_file[1][15:0] && status[BUSY] == expect_file[21][BUSY] &&
             (!live_reports || next_record >= expected_records);
    end
    check(done, $sformatf("%s did not end: INTEGRATIONS %h STATUS %h, %0d of %0d records read, expected %h and %h",
                          case_name, integrations, status, next_record, expected_records, expect_file[1][31:0],
                          expect_file[21][31:0]));
    if (expect_file[21][BUSY]) core_cycles(CORRELATION_CYCLES + 6000);
    else core_cycles(500);
  endtask

  task automatic check_counters();
    logic [31:0] data;
    reg_read(INTEGRATIONS, data);
    check_value("INTEGRATIONS completed", data[15:0], expect_file[1][15:0]);
    check_value("INTEGRATIONS symbols in the last", data[31:16], expect_file[2][15:0]);
    reg_read(ERRORS, data);
    check_value("DROPPED_SYMBOLS", data[15:0], expect_file[3][15:0]);
    check_value("STREAM_ERRORS", data[31:16], expect_file[4][15:0]);
    for (int site = 0; site < 16; site++) begin
      reg_read(SITE_TRACK + 12'(4 * site), data);
      check_value($sformatf("SITE_TRACK[%0d]", site), data, expect_file[5 + site][31:0]);
    end
    reg_read(STATUS, data);
    check_value("STATUS", data, expect_file[21][31:0]);
  endtask

  task automatic check_performance(input bit print_figures);
    logic [31:0] symbol_cycles;
    logic [31:0] latency;
    logic [31:0] integrations;
    reg_read(PERF_SYMBOL, symbol_cycles);
    reg_read(PERF_LATENCY, latency);
    reg_read(INTEGRATIONS, integrations);
    if (print_figures) begin
      $display("FIGURE symbol_cycles %0d", symbol_cycles[15:0]);
      $display("FIGURE writeback_cycles %0d", latency[7:0]);
      $display("FIGURE extract_cycles %0d", latency[15:8]);
    end else begin
      $display("PERF %s: symbol %0d, write-back %0d, extraction %0d cycles", case_name, symbol_cycles[15:0],
               latency[7:0], latency[15:8]);
    end
    check(symbol_cycles[15:0] <= SYMBOL_CYCLES_LIMIT,
          $sformatf("PERF_SYMBOL %0d is over the specification's %0d", symbol_cycles[15:0], SYMBOL_CYCLES_LIMIT));
    check(latency[7:0] <= WRITEBACK_LIMIT,
          $sformatf("write-back latency %0d is over the specification's %0d", latency[7:0], WRITEBACK_LIMIT));
    check(latency[15:8] <= EXTRACT_LIMIT,
          $sformatf("extraction latency %0d is over the specification's %0d", latency[15:8], EXTRACT_LIMIT));
    if (accepted_sent > 0) begin
      check(symbol_cycles[15:0] >= CORRELATION_CYCLES,
            $sformatf("PERF_SYMBOL %0d is below the %0d pilot reads of a symbol", symbol_cycles[15:0], CORRELATION_CYCLES));
      check(latency[7:0] >= 1, "write-back latency reads 0 after correlated symbols");
    end
    if (integrations[15:0] > 0 && expected_records > 0) begin
      check(latency[15:8] >= 1, "extraction latency reads 0 after completed integrations");
    end
    if (latency[7:0] != 3 || latency[15:8] != 8) begin
      $display("NOTE: the specification gives 3 write-back and 8 extraction cycles; the block reports %0d and %0d",
               latency[7:0], latency[15:8]);
    end
  endtask

  // An integration that neither reaches its symbol limit nor its window's last reference position
  // ends when the next accepted symbol arrives.
  task automatic check_report_latency();
    int record;
    int accepted;
    int last_record;
    int symbols;
    int first_symbol;
    int last_symbol;
    int first_frame;
    int window_end;
    realtime close_time;
    realtime latency;
    realtime worst;
    logic [63:0] descriptor;
    bit closes;
    record = 0;
    accepted = 0;
    worst = 0.0;
    while (record < expected_records) begin
      last_record = record;
      while (last_record + 1 < expected_records &&
             report_file[(last_record + 1) * RECORD_WORDS][15:8] == report_file[record * RECORD_WORDS][15:8]) begin
        last_record++;
      end
      symbols = int'(report_file[record * RECORD_WORDS][31:16]);
      first_symbol = accepted;
      last_symbol = accepted + symbols - 1;
      if (symbols == 0 || last_symbol >= accepted_start.size()) begin
        fail($sformatf("report records do not map onto the %0d accepted symbols", accepted_start.size()));
        return;
      end
      descriptor = accepted_descriptor[last_symbol];
      first_frame = symbol_subframe(accepted_descriptor[first_symbol]);
      window_end = (first_frame + case_length - 1) % 10240;
      closes = (case_limit != 0 && symbols == case_limit) ||
               (symbol_subframe(descriptor) == window_end && descriptor[10] && descriptor[17:15] == 3'd4);
      if (closes) close_time = accepted_end[last_symbol];
      else if (last_symbol + 1 < accepted_start.size()) close_time = accepted_start[last_symbol + 1];
      else begin
        fail("an integration with reports has no symbol that ends it");
        return;
      end
      latency = (record_time[last_record] - close_time) / core_period;
      if (latency > worst) worst = latency;
      check(latency <= REPORT_LATENCY_LIMIT,
            $sformatf("reports of integration %0d read %0.0f core cycles after it ended", report_file[record * 6][15:8],
                      latency));
      accepted += symbols;
      record = last_record + 1;
    end
    $display("NOTE: worst report latency %0.0f core cycles from the end of an integration", worst);
  endtask

  task automatic run_case(input string name, input bit live_reports, input bit leading_words);
    load_case(name);
    if (!case_ok) return;
    accepted_start.delete();
    accepted_end.delete();
    accepted_descriptor.delete();
    accepted_sent = 0;
    watchdog_ns = $realtime + (symbol_count * (case_real_time ? REAL_SLOT_CYCLES : COMPRESSED_SLOT_CYCLES)) * FE_PERIOD +
                  600000.0 * core_period;
    apply_config();
    if (live_reports) start_reader(1'b1);
    if (leading_words) send_leading_words();
    stream_case(0, symbol_count);
    wait_case_end(live_reports);
    check_counters();
    if (!live_reports) begin
      reader_compare = 1'b1;
      next_record = 0;
      drain_reports();
    end
    check_value($sformatf("%s report records read", name), next_record, expected_records);
    check_performance(1'b0);
    check_memories();
  endtask

  // FIRST INTEGRATION OF A CASE
  task automatic run_first_integration(input string name);
    int records;
    int symbols;
    int accepted;
    int last;
    load_case(name);
    if (!case_ok) return;
    if (expected_records == 0) begin
      fail($sformatf("case %s has no reports to compare", name));
      return;
    end
    records = 1;
    while (records < expected_records &&
           report_file[records * RECORD_WORDS][15:8] == report_file[0][15:8]) records++;
    symbols = int'(report_file[0][31:16]);
    accepted = 0;
    last = 0;
    while (last < symbol_count && accepted < symbols) begin
      if (symbol_file[last][19]) accepted++;
      last++;
    end
    if (case_limit == 0 || symbols != case_limit) begin
      while (last < symbol_count && !symbol_file[last][19]) last++;
      last++;
    end
    if (last > symbol_count) last = symbol_count;
    watchdog_ns = $realtime + last * COMPRESSED_SLOT_CYCLES * FE_PERIOD + 300000.0 * core_period;
    apply_config();
    start_reader(1'b1);
    stream_case(0, last);
    for (int wait_step = 0; wait_step < 100 && next_record < records; wait_step++) core_cycles(2000);
    check(next_record >= records, $sformatf("%s: %0d of the first integration's %0d records read", name, next_record, records));
    $display("NOTE: %s first integration, %0d symbols sent, %0d records compared", name, last, records);
  endtask

  // TESTS
  // The quick cases keep what their full versions check at a fraction of the bench time. A full
  // version runs with +case=NAME, for example +test=workload +case=workload.
  task automatic test_workload(input string name);
    expect_pilot_ready = 1'b1;
    load_case(name);
    if (!case_ok) return;
    accepted_start.delete();
    accepted_end.delete();
    accepted_descriptor.delete();
    accepted_sent = 0;
    watchdog_ns = $realtime + symbol_count * REAL_SLOT_CYCLES * FE_PERIOD + 600000.0 * core_period;
    apply_config();
    start_reader(1'b1);
    send_leading_words();
    stream_case(0, symbol_count);
    wait_case_end(1'b1);
    expect_pilot_ready = 1'b0;
    check_counters();
    check_value("workload report records read", next_record, expected_records);
    check_performance(1'b1);
    check_report_latency();
    check_memories();
  endtask

  task automatic test_case_list(input string names [$], input bit live_reports, input bit leading_words);
    foreach (names[index]) begin
      if (index > 0) begin
        reader_enabled = 1'b0;
        all_reset_now();
        core_cycles(64);
      end
      run_case(names[index], live_reports, leading_words);
    end
  endtask

  task automatic test_fifo_full();
    logic [31:0] data;
    realtime irq_time;
    load_case("fifo_full");
    if (!case_ok) return;
    watchdog_ns = $realtime + symbol_count * COMPRESSED_SLOT_CYCLES * FE_PERIOD + 600000.0 * core_period;
    apply_config();
    reg_write(IRQ_ENABLE, 32'h2);
    stream_case(0, symbol_count);
    wait_case_end(1'b0);
    check_counters();
    check(irq, "irq low with the overflow flag set and enabled");
    reg_expect(IRQ_STATUS, 32'h3, 32'h3, "IRQ_STATUS with a full FIFO and an overflow");
    reg_read(REPORT_LEVEL, data);
    check_value("REPORT_LEVEL of the full FIFO", data, report_count);
    check(data <= FIFO_WORDS && data % RECORD_WORDS == 0, "REPORT_LEVEL does not hold whole records");

    // read everything, then clear the overflow
    reader_compare = 1'b1;
    next_record = 0;
    drain_reports();
    check_value("fifo_full report records read", next_record, expected_records);
    reg_expect(REPORT_DATA, 32'hFFFF_FFFF, 32'h0, "REPORT_DATA of the empty FIFO");
    reg_expect(IRQ_STATUS, 32'h3, 32'h2, "IRQ_STATUS after the FIFO is read");
    check(irq, "irq fell while the overflow flag is set");
    reg_write(STATUS, 32'h1 << REPORT_OVERFLOW);
    reg_expect(STATUS, 32'h1 << REPORT_OVERFLOW, 32'h0, "STATUS.report_overflow after W1C");
    hclk_cycles(8);
    reg_expect(IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after the overflow is cleared");
    hclk_cycles(2);
    check(!irq, "irq high after the overflow is cleared");
    check_performance(1'b0);
    check_memories();
  endtask

  // AHB REGISTER TESTS
  task automatic access_expect(input logic [11:0] address, input logic write, input logic [2:0] size,
                               input logic [31:0] data, input bit expect_error, input string what);
    logic [31:0] read_data;
    logic error;
    bit aborted;
    ahb_access(address, write, size, data, read_data, error, aborted);
    check(!aborted && error == expect_error,
          $sformatf("%s at %h size %0d %s ended with %s", what, address, size, write ? "write" : "read",
                    error ? "ERROR" : "OKAY"));
  endtask

  // The checks run in a process of their own, so that the two callers do not each build a copy.
  bit reset_check_pending = 1'b0;

  task automatic check_reset_values();
    reset_check_pending = 1'b1;
    wait (!reset_check_pending);
  endtask

  initial begin
    forever begin
      wait (reset_check_pending);
      compare_reset_values();
      reset_check_pending = 1'b0;
    end
  end

  task automatic compare_reset_values();
    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_expect(IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE at reset");
    reg_expect(IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS at reset");
    reg_expect(REPORT_DATA, 32'hFFFF_FFFF, 32'h0, "REPORT_DATA of the empty FIFO");
    reg_expect(REPORT_LEVEL, 32'h3F, 32'h0, "REPORT_LEVEL at reset");
    reg_expect(CTRL, 32'h3, 32'h0, "CTRL at reset");
    reg_expect(STATUS, 32'h1F, 32'h0, "STATUS at reset");
    reg_expect(INT_CONFIG, 32'h7F3F, INT_CONFIG_RESET, "INT_CONFIG at reset");
    reg_expect(MBSFN_ID, 32'hFF, 32'h0, "MBSFN_ID at reset");
    reg_expect(MBSFN_MAP0, 32'h3FFF_FFFF, 32'h0, "MBSFN_MAP0 at reset");
    reg_expect(MBSFN_MAP1, 32'h3FF, 32'h0, "MBSFN_MAP1 at reset");
    reg_expect(THRESHOLD, 32'hFFFF_FFFF, 32'h0, "THRESHOLD at reset");
    reg_expect(LOOP_CONFIG, 32'h7_1F0F, LOOP_CONFIG_RESET, "LOOP_CONFIG at reset");
    reg_expect(SITE_ENABLE, 32'hFFFF, 32'hFFFF, "SITE_ENABLE at reset");
    reg_expect(INTEGRATIONS, 32'hFFFF_FFFF, 32'h0, "INTEGRATIONS at reset");
    reg_expect(ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS at reset");
    reg_expect(SITE_SHIFT0, 32'hFFFF_FFFF, 32'h0, "SITE_SHIFT0 at reset");
    reg_expect(SITE_SHIFT1, 32'hFFFF_FFFF, 32'h0, "SITE_SHIFT1 at reset");
    reg_expect(PERF_SYMBOL, 32'hFFFF, 32'h0, "PERF_SYMBOL at reset");
    reg_expect(PERF_LATENCY, 32'hFFFF, 32'h0, "PERF_LATENCY at reset");
    for (int site = 0; site < 16; site++) begin
      reg_expect(SITE_SEED + 12'(4 * site), 32'h7FFF_FFFF, 32'h0, $sformatf("SITE_SEED[%0d] at reset", site));
      reg_expect(SITE_TRACK + 12'(4 * site), 32'hFFFF_FFFF, 32'h0, $sformatf("SITE_TRACK[%0d] at reset", site));
    end
    for (int tap = 0; tap < 17; tap++) begin
      reg_expect(PSF + 12'(4 * tap), 32'hFFFF, 32'h0, $sformatf("PSF[%0d] at reset", tap));
    end
  endtask

  task automatic test_register_map();
    logic [31:0] data;
    logic [31:0] original;
    logic [11:0] unmapped [$];
    logic [11:0] narrow_targets [$];

    check_reset_values();

    // read and write fields
    for (int pass = 0; pass < 3; pass++) begin
      logic [31:0] pattern;
      pattern = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'hA5C3_5A3C : random32();
      reg_write(IRQ_ENABLE, pattern & 32'h3);
      reg_expect(IRQ_ENABLE, 32'h3, pattern, "IRQ_ENABLE");
      reg_write(MBSFN_ID, pattern);
      reg_expect(MBSFN_ID, 32'hFF, pattern, "MBSFN_ID");
      reg_write(MBSFN_MAP0, pattern);
      reg_expect(MBSFN_MAP0, 32'h3FFF_FFFF, pattern, "MBSFN_MAP0");
      reg_write(MBSFN_MAP1, ~pattern);
      reg_expect(MBSFN_MAP1, 32'h3FF, ~pattern, "MBSFN_MAP1");
      reg_write(THRESHOLD, pattern);
      reg_expect(THRESHOLD, 32'hFFFF_FFFF, pattern, "THRESHOLD");
      reg_write(SITE_ENABLE, ~pattern);
      reg_expect(SITE_ENABLE, 32'hFFFF, ~pattern, "SITE_ENABLE");
      reg_write(SITE_SHIFT0, pattern);
      reg_expect(SITE_SHIFT0, 32'hFFFF_FFFF, pattern, "SITE_SHIFT0");
      reg_write(SITE_SHIFT1, ~pattern);
      reg_expect(SITE_SHIFT1, 32'hFFFF_FFFF, ~pattern, "SITE_SHIFT1");
      for (int site = 0; site < 16; site++) begin
        reg_write(SITE_SEED + 12'(4 * site), pattern ^ (site * 32'h1111_1111));
      end
      for (int site = 0; site < 16; site++) begin
        reg_expect(SITE_SEED + 12'(4 * site), 32'h7FFF_FFFF, pattern ^ (site * 32'h1111_1111),
                   $sformatf("SITE_SEED[%0d]", site));
      end
      for (int tap = 0; tap < 17; tap++) reg_write(PSF + 12'(4 * tap), pattern + tap);
      for (int tap = 0; tap < 17; tap++) reg_expect(PSF + 12'(4 * tap), 32'hFFFF, pattern + tap, $sformatf("PSF[%0d]", tap));
    end

    // CTRL.tracker_reset reads 0 and clears the estimates
    reg_write(CTRL, 32'h3);
    reg_expect(CTRL, 32'h3, 32'h1, "CTRL after writing enable and tracker_reset");
    reg_write(CTRL, 32'h0);

    // SITE_TRACK estimate written, D read-only
    for (int site = 0; site < 16; site++) reg_write(SITE_TRACK + 12'(4 * site), {16'(site * 16'h0F1 + 1), 16'hFFFF});
    for (int site = 0; site < 16; site++) begin
      reg_expect(SITE_TRACK + 12'(4 * site), 32'hFFFF_FFFF, {16'(site * 16'h0F1 + 1), 16'h0000},
                 $sformatf("SITE_TRACK[%0d] after a write", site));
    end
    reg_write(CTRL, 32'h2);
    for (int site = 0; site < 16; site++) begin
      reg_expect(SITE_TRACK + 12'(4 * site), 32'hFFFF_FFFF, 32'h0, $sformatf("SITE_TRACK[%0d] after tracker_reset", site));
    end
    reg_expect(CTRL, 32'h3, 32'h0, "CTRL after tracker_reset alone");

    // INT_CONFIG clamping of L, N kept as written
    for (int length = 0; length < 64; length++) begin
      int clamped;
      clamped = (length == 0) ? 1 : (length > 40) ? 40 : length;
      reg_write(INT_CONFIG, {17'h0, 7'(length * 3), 2'b11, 6'(length)});
      reg_expect(INT_CONFIG, 32'h7F3F, {17'h0, 7'(length * 3), 2'b00, 6'(clamped)}, $sformatf("INT_CONFIG after L = %0d", length));
    end
    reg_write(INT_CONFIG, INT_CONFIG_RESET);

    // LOOP_CONFIG clamping of ITER_MAX
    for (int iterations = 0; iterations < 8; iterations++) begin
      int clamped;
      logic [31:0] written;
      clamped = (iterations == 0) ? 1 : (iterations > 4) ? 4 : iterations;
      written = {13'h0, 3'(iterations), 3'h0, 5'(iterations * 5 + 1), 4'h0, 4'(iterations + 7)};
      reg_write(LOOP_CONFIG, written);
      reg_expect(LOOP_CONFIG, 32'h7_1F0F, {13'h0, 3'(clamped), 3'h0, 5'(iterations * 5 + 1), 4'h0, 4'(iterations + 7)},
                 $sformatf("LOOP_CONFIG after ITER_MAX = %0d", iterations));
    end
    reg_write(LOOP_CONFIG, LOOP_CONFIG_RESET);

    // read-only registers ignore writes
    reg_write(INTEGRATIONS, 32'hFFFF_FFFF);
    reg_expect(INTEGRATIONS, 32'hFFFF_FFFF, 32'h0, "INTEGRATIONS after a write");
    reg_write(ERRORS, 32'hFFFF_FFFF);
    reg_expect(ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after a write");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h1F, 32'h0, "STATUS after writing ones");
    reg_write(ID, 32'h0);
    reg_expect(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    reg_write(IRQ_STATUS, 32'h3);
    reg_expect(IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after a write");
    reg_write(REPORT_LEVEL, 32'h3F);
    reg_expect(REPORT_LEVEL, 32'h3F, 32'h0, "REPORT_LEVEL after a write");

    // unmapped addresses read 0 and take no write
    reg_write(THRESHOLD, 32'h1234_5678);
    reg_write(IRQ_ENABLE, 32'h0);
    for (logic [11:0] address = 12'h014; address < 12'h040; address += 12'h4) unmapped.push_back(address);
    unmapped.push_back(12'h06C);
    unmapped.push_back(12'h144);
    unmapped.push_back(12'h148);
    unmapped.push_back(12'h1FC);
    unmapped.push_back(12'h200);
    unmapped.push_back(12'h244);
    unmapped.push_back(12'h400);
    unmapped.push_back(12'h458);
    unmapped.push_back(12'h800);
    unmapped.push_back(12'h804);
    unmapped.push_back(12'hFFC);
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'hFFFF_FFFF);
      reg_expect(unmapped[index], 32'hFFFF_FFFF, 32'h0, $sformatf("unmapped address %h", unmapped[index]));
    end
    reg_expect(THRESHOLD, 32'hFFFF_FFFF, 32'h1234_5678, "THRESHOLD after unmapped writes");
    reg_expect(IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after unmapped writes");
    reg_expect(CTRL, 32'h3, 32'h0, "CTRL after unmapped writes");
    reg_expect(STATUS, 32'h1F, 32'h0, "STATUS after unmapped writes");

    // byte and halfword accesses end with ERROR
    narrow_targets = '{IRQ_ENABLE, THRESHOLD, SITE_SEED + 12'h4, ID, 12'h200};
    foreach (narrow_targets[index]) begin
      logic [11:0] address;
      address = narrow_targets[index];
      reg_read(address, original);
      for (int size = 0; size < 2; size++) begin
        for (int offset = 0; offset < 4; offset += size + 1) begin
          access_expect(address + 12'(offset), 1'b1, 3'(size), 32'hFFFF_FFFF, 1'b1, "narrow access");
          access_expect(address + 12'(offset), 1'b0, 3'(size), 32'h0, 1'b1, "narrow access");
        end
      end
      reg_expect(address, 32'hFFFF_FFFF, original, $sformatf("register %h after narrow writes", address));
    end
  endtask

  // IDLE, BUSY AND UNSELECTED TRANSFERS
  task automatic test_bus_cycles();
    logic [31:0] data;
    logic ready;
    logic error;
    bit aborted;
    reg_write(IRQ_ENABLE, 32'h0);
    bus_acquire();
    ahb_transfer(IRQ_ENABLE, 1'b1, HSIZE_WORD, HTRANS_IDLE, 32'h3, 1'b0, data, error, aborted);
    check(!error, "IDLE transfer ended with ERROR");
    ahb_transfer(IRQ_ENABLE, 1'b1, HSIZE_WORD, HTRANS_BUSY, 32'h3, 1'b0, data, error, aborted);
    check(!error, "BUSY transfer ended with ERROR");
    ahb_transfer(THRESHOLD, 1'b1, HSIZE_WORD, HTRANS_BUSY, 32'hFFFF_FFFF, 1'b0, data, error, aborted);

    // the same write with hsel low belongs to another slave
    hclk_step();
    ahb_hsel <= 1'b0;
    ahb_haddr <= IRQ_ENABLE;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= HSIZE_WORD;
    do begin
      ready = ahb_hready;
      hclk_step();
    end while (!ready);
    drive_bus_idle();
    ahb_hwdata <= 32'h3;
    do begin
      ready = ahb_hready;
      hclk_step();
    end while (!ready);
    bus_release();
    reg_expect(IRQ_ENABLE, 32'h3, 32'h0, "IRQ_ENABLE after IDLE, BUSY and unselected writes");
    reg_expect(THRESHOLD, 32'hFFFF_FFFF, 32'h1234_5678, "THRESHOLD after a BUSY write");

    // back-to-back transfers while another slave inserts wait states
    for (int index = 0; index < 40; index++) begin
      logic [31:0] value;
      value = random32();
      reg_write(SITE_SEED + 12'(4 * (index % 16)), value);
      reg_expect(SITE_SEED + 12'(4 * (index % 16)), 32'h7FFF_FFFF, value, "SITE_SEED with other slaves on the bus");
      reg_write(IRQ_ENABLE, value & 32'h3);
      reg_expect(IRQ_ENABLE, 32'h3, value, "IRQ_ENABLE with other slaves on the bus");
    end
    reg_write(IRQ_ENABLE, 32'h0);
  endtask

  // Each short reference symbol of the chain sets stream_error for the one before it. Which of a
  // set and a clear in one cycle wins is not visible at the ports, so the sweep checks the counts
  // and that both outcomes of the race occur.
  task automatic test_w1c_race();
    logic [31:0] errors_before;
    logic [31:0] errors_after;
    logic [31:0] status;
    int kept;
    int cleared;
    realtime first_word_delay;
    kept = 0;
    cleared = 0;
    reg_write(MBSFN_MAP0, 32'h3FFF_FFFF);
    reg_write(MBSFN_MAP1, 32'h3FF);
    reg_write(CTRL, 32'h1);
    fe_step();
    send_words(make_descriptor(0, 4, 2, 20), 0, 20);
    for (int trial = 0; trial < 56; trial++) begin
      realtime offset;
      reg_read(ERRORS, errors_before);
      reg_write(STATUS, 32'h1 << STREAM_ERROR);
      reg_expect(STATUS, 32'h1 << STREAM_ERROR, 32'h0, "STATUS.stream_error after W1C");
      offset = (trial - 12) * core_period + random_below(100) * 0.01;
      fe_step();
      first_word_delay = 24 * FE_PERIOD;
      fork
        begin
          fe_idle(24);
          send_words(make_descriptor(1 + trial, 4 + 2 * (trial % 2), 2, 20), 0, 20);
        end
        begin
          #(first_word_delay + offset);
          reg_write(STATUS, 32'h1 << STREAM_ERROR);
        end
      join
      core_cycles(200);
      reg_read(ERRORS, errors_after);
      reg_read(STATUS, status);
      check_value("STREAM_ERRORS after one short symbol", errors_after[31:16], errors_before[31:16] + 1);
      if (status[STREAM_ERROR]) kept++;
      else cleared++;
    end
    $display("NOTE: W1C race sweep: stream_error kept %0d times, cleared %0d times", kept, cleared);
    check(kept > 0 && cleared > 0, "the W1C sweep did not straddle the stream_error set");
    reg_write(STATUS, 32'h1 << STREAM_ERROR);
    reg_expect(STATUS, 32'h7, 32'h0, "STATUS after the sweep");
  endtask

  // DROPPED SYMBOL
  task automatic test_dropped_symbol();
    logic [31:0] data;
    reg_write(INT_CONFIG, INT_CONFIG_RESET);
    reg_write(MBSFN_MAP0, 32'h3FFF_FFFF);
    reg_write(MBSFN_MAP1, 32'h3FF);
    reg_write(CTRL, 32'h1);
    fe_step();
    send_words(make_descriptor(500, 2, 2, SYMBOL_WORDS), 0, SYMBOL_WORDS);
    send_words(make_descriptor(500, 3, 0, SYMBOL_WORDS), 0, SYMBOL_WORDS);
    send_words(make_descriptor(500, 3, 4, SYMBOL_WORDS), 0, SYMBOL_WORDS);
    send_words(make_descriptor(500, 3, 5, 8), 0, 8);
    core_cycles(300);
    reg_read(ERRORS, data);
    check_value("DROPPED_SYMBOLS after three symbols back to back", data[15:0], 16'd1);
    reg_read(STATUS, data);
    check_value("STATUS.symbol_dropped", data[SYMBOL_DROPPED], 1'b1);
    check_value("STATUS.busy with an open integration", data[BUSY], 1'b1);
    reg_write(STATUS, 32'h1 << SYMBOL_DROPPED);
    reg_expect(STATUS, 32'h1 << SYMBOL_DROPPED, 32'h0, "STATUS.symbol_dropped after W1C");
    reg_write(CTRL, 32'h0);
    core_cycles(20);
    reg_expect(STATUS, 32'h1 << BUSY, 32'h0, "STATUS.busy after enable is cleared");
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    watchdog_ns = $realtime + 5.0e6;
    test_register_map();
    test_bus_cycles();

    // reports and irq against records landing while software empties the FIFO
    reg_write(CTRL, 32'h0);
    run_first_integration("short_integrations");
    if (case_ok) begin
      reg_read(PERF_SYMBOL, data);
      check(data[15:0] >= CORRELATION_CYCLES, $sformatf("PERF_SYMBOL reads %0d after a symbol", data[15:0]));
      reg_read(PERF_LATENCY, data);
      check(data[7:0] >= 1 && data[15:8] >= 1, $sformatf("PERF_LATENCY reads %h after an integration", data));
      // a write to either performance register clears both
      reg_write(PERF_SYMBOL, 32'h0);
      reg_expect(PERF_SYMBOL, 32'hFFFF, 32'h0, "PERF_SYMBOL after a write to PERF_SYMBOL");
      reg_expect(PERF_LATENCY, 32'hFFFF, 32'h0, "PERF_LATENCY after a write to PERF_SYMBOL");
    end
    reader_enabled = 1'b0;
    reg_write(IRQ_ENABLE, 32'h0);
    hclk_cycles(4);
    drain_reports();
    reg_expect(REPORT_DATA, 32'hFFFF_FFFF, 32'h0, "REPORT_DATA of the empty FIFO after reports");
    reg_expect(REPORT_LEVEL, 32'h3F, 32'h0, "REPORT_LEVEL after the FIFO is read");
    check(!irq, "irq high with IRQ_ENABLE clear");

    reg_write(CTRL, 32'h0);
    reg_write(SITE_ENABLE, 32'h0);
    core_cycles(200);
    test_w1c_race();
    test_dropped_symbol();
  endtask

  // MEMORY TEST
  task automatic bist_pattern_session(input int seed);
    int mismatches;
    logic [63:0] expected;
    logic [63:0] mask;
    logic [63:0] held;

    bist_enter();
    for (int select = 0; select < 10; select++) begin
      bist_write_block(select, BANK_WORDS, seed, {64{1'b1}});
    end
    for (int select = 0; select < 10; select++) begin
      bist_read_block(select, BANK_WORDS);
      mismatches = 0;
      for (int address = 0; address < BANK_WORDS; address++) begin
        expected = bist_pattern(select, address, seed);
        memory_words_compared++;
        if (bist_result[address] !== expected) begin
          if (mismatches < 4) $display("ERROR %t: macro %0d word %0d reads %h, expected %h", $realtime, select, address,
                                       bist_result[address], expected);
          mismatches++;
        end
      end
      check(mismatches == 0, $sformatf("macro %0d differs in %0d words after the pattern write", select, mismatches));
    end

    // bit mask
    mask = {random32(), random32()};
    for (int select = 0; select < 10; select++) begin
      bist_write_block(select, 16, seed + 1, mask);
      bist_read_block(select, 16);
      for (int address = 0; address < 16; address++) begin
        logic [63:0] width;
        width = (select >= 4) ? 64'h0000_0000_FFFF_FFFF : {64{1'b1}};
        expected = ((bist_pattern(select, address, seed) & ~mask) | (bist_pattern(select, address, seed + 1) & mask)) & width;
        check_value($sformatf("macro %0d word %0d after a masked write", select, address), bist_result[address], expected);
        memory_words_compared++;
      end
    end

    // read data holds until the next read, through writes and idle cycles
    bist_read_block(3, 1);
    held = bist_result[0];
    bist_write_block(2, 4, seed + 2, {64{1'b1}});
    core_cycles(6);
    check_value("bist_dout held after a read", bist_dout, held);
    bist_exit();
  endtask

  task automatic test_bist_timing();
    logic [63:0] original;

    // an access one cycle after bist_en rises is dropped
    bist_enter();
    bist_read_block(0, 8);
    original = bist_result[5];
    bist_exit();
    core_cycles(8);
    core_step();
    bist_en <= 1'b1;
    bist_men <= 1'b0;
    core_step();
    bist_men <= 1'b1;
    bist_wen <= 1'b1;
    bist_ren <= 1'b0;
    bist_sel <= 4'd0;
    bist_addr <= 9'd5;
    bist_din <= ~original;
    bist_bm <= {64{1'b1}};
    core_step();
    bist_idle_drive();
    repeat (4) core_step();
    bist_read_block(0, 8);
    check_value("accumulator bank 0 word 5 after an access before the entry gap", bist_result[5], original);
    bist_exit();
  endtask

  // RANDOM SYMBOLS OF ONE FRAME
  int references_streamed = 0;
  bit reference_in_progress = 1'b0;

  task automatic stream_random_references(input int frame);
    int slot;
    int symbol;
    logic [63:0] descriptor;
    slot = 0;
    symbol = 0;
    references_streamed = 0;
    stream_index = 0;
    while (!stream_stop) begin
      descriptor = make_descriptor(frame, slot, symbol, SYMBOL_WORDS);
      reference_in_progress = reference_position(descriptor);
      send_words(descriptor, 0, SYMBOL_WORDS);
      symbols_sent++;
      if (reference_in_progress) begin
        references_streamed++;
        reference_in_progress = 1'b0;
        fe_idle(COMPRESSED_SLOT_CYCLES - SYMBOL_WORDS);
      end else begin
        fe_idle(IDLE_GAP_CYCLES);
      end
      symbol++;
      if (symbol == 6) begin
        symbol = 0;
        slot = (slot + 1) % 20;
      end
    end
    stream_index = -1;
  endtask

  task automatic bist_traffic_session(input int seed);
    int mismatches;
    for (int select = 0; select < 10; select++) bist_write_block(select, BANK_WORDS, seed, {64{1'b1}});
    for (int select = 0; select < 10; select++) begin
      bist_read_block(select, BANK_WORDS);
      mismatches = 0;
      for (int address = 0; address < BANK_WORDS; address++) begin
        memory_words_compared++;
        if (bist_result[address] !== bist_pattern(select, address, seed)) mismatches++;
      end
      check(mismatches == 0, $sformatf("macro %0d differs in %0d words in a session during traffic", select, mismatches));
    end
  endtask

  // The integration that BIST abandons uses the frame before the case's first symbol, so a symbol
  // that survived the session would join the case's first integration and show in its results.
  task automatic test_bist();
    logic [31:0] integrations;
    logic [31:0] errors;
    logic [31:0] status;
    logic [31:0] level;
    int frame;
    watchdog_ns = $realtime + 12.0e6;
    bist_pattern_session(1);
    test_bist_timing();

    load_case("short_integrations");
    if (!case_ok) return;
    if (case_presets_estimate) begin
      fail("short_integrations presets a Doppler estimate, so symbols before BIST would move its phases");
      return;
    end
    apply_config();
    reg_write(INT_CONFIG, INT_CONFIG_RESET);
    reg_write(MBSFN_MAP0, 32'h3FFF_FFFF);
    reg_write(MBSFN_MAP1, 32'h3FF);
    reg_write(CTRL, 32'h1);
    reg_write(IRQ_ENABLE, 32'h1);
    frame = (int'(symbol_file[0][9:0]) + 1023) % 1024;

    // two symbols correlated, then entry in the middle of the third
    stream_stop = 1'b0;
    fork
      stream_random_references(frame);
    join_none
    wait (references_streamed == 2 && reference_in_progress && stream_word >= 250);
    reg_read(INTEGRATIONS, integrations);
    reg_read(ERRORS, errors);
    reg_read(STATUS, status);
    check_value("STATUS.busy in the integration before BIST", status[BUSY], 1'b1);
    bist_enter();
    core_cycles(40);
    reg_read(STATUS, status);
    check_value("STATUS.bist in a session", status[BIST], 1'b1);
    check_value("STATUS.busy in a session", status[BUSY], 1'b0);

    // patterns on all ten macros while symbols keep coming
    bist_traffic_session(2);
    reg_read(REPORT_LEVEL, level);
    check_value("REPORT_LEVEL in a session", level, 32'h0);
    check(!irq, "irq in a session");
    reg_expect(INTEGRATIONS, 32'hFFFF_FFFF, integrations, "INTEGRATIONS in a session");
    check(references_streamed >= 3, "no reference symbol reached the session");

    // exit in the middle of a reference symbol, which must be discarded
    wait (reference_in_progress && stream_word >= 200);
    bist_exit();
    stream_stop = 1'b1;
    wait (stream_index == -1);
    reg_expect(STATUS, 32'h1F, 32'h0, "STATUS after BIST exit");
    reg_expect(ERRORS, 32'hFFFF_FFFF, errors, "ERRORS after symbols in a session");
    reg_expect(INTEGRATIONS, 32'hFFFF_FFFF, integrations, "INTEGRATIONS after BIST exit");
    stream_stop = 1'b0;
    fe_idle(COMPRESSED_SLOT_CYCLES);

    // the case's first integration must come out as if from reset
    reg_write(INT_CONFIG, INT_CONFIG_RESET);
    reg_write(MBSFN_MAP0, 32'h0);
    reg_write(MBSFN_MAP1, 32'h0);
    run_first_integration("short_integrations");

    test_advance_cut();
  endtask

  // PHASE ADVANCE CUT SHORT
  // Symbols of one pattern at slot 4, symbol 2 descramble alike in any frame. Each one that follows a
  // cut phase advance must be derotated by the phases of reset, so its profile must be the reference.
  localparam logic [31:0] ADVANCE_INT_CONFIG = 32'h0000_0128;   // L = 40, N = 1
  localparam logic [31:0] ADVANCE_LOOP_CONFIG = 32'h0001_0B02;  // one extraction iteration
  localparam int ADVANCE_FRAME = 700;
  localparam int ENABLE_CUT_CYCLES = 120;                       // the write acts some 10 cycles later
  localparam int ADVANCE_RECORD_WORDS = 16 * RECORD_WORDS;
  int bist_cut_cycles [3] = '{30, 130, 230};
  logic [63:0] reference_profile [4 * BANK_WORDS];
  logic [63:0] advance_profile [4 * BANK_WORDS];

  task automatic advance_configure();
    reg_write_retry(INT_CONFIG, ADVANCE_INT_CONFIG);
    reg_write(MBSFN_MAP0, 32'h3FFF_FFFF);
    reg_write(MBSFN_MAP1, 32'h3FF);
    reg_write(LOOP_CONFIG, ADVANCE_LOOP_CONFIG);
    for (int site = 0; site < 16; site++) begin
      reg_write(SITE_SEED + 12'(4 * site), (32'h1357_9BDF * (site + 1)) & 32'h7FFF_FFFF);
      reg_write(SITE_TRACK + 12'(4 * site), {16'(3000 + 2500 * site), 16'h0});
    end
    reg_write(CTRL, 32'h1);
    start_reader(1'b0);
  endtask

  task automatic advance_send(input int frame, input int slot, input int symbol, input bit pattern);
    logic [63:0] descriptor;
    descriptor = make_descriptor(frame, slot, symbol, SYMBOL_WORDS);
    descriptor[PATTERN_FLAG] = pattern;
    fe_step();
    send_words(descriptor, 0, SYMBOL_WORDS);
    symbols_sent++;
  endtask

  // Until the integration's 16 records are read, so that the next symbol's advance starts at once.
  task automatic advance_wait(input int count, input int words_before, input string what);
    logic [31:0] integrations;
    logic [31:0] status;
    logic [31:0] level;
    int polls;
    polls = 0;
    do begin
      core_cycles(2000);
      reg_read(INTEGRATIONS, integrations);
      reg_read(STATUS, status);
      reg_read(REPORT_LEVEL, level);
      polls++;
    end while ((integrations[15:0] != count || status[BUSY] || level != 0) && polls < 40);
    check(integrations[15:0] == count && !status[BUSY] && level == 0,
          $sformatf("%s: INTEGRATIONS %h, STATUS %h, REPORT_LEVEL %0d", what, integrations, status, level));
    check_value($sformatf("%s: report words read", what), report_words_read - words_before, ADVANCE_RECORD_WORDS);
  endtask

  // in a memory test session
  task automatic advance_read_profile();
    for (int bank = 0; bank < 4; bank++) begin
      bist_read_block(bank, BANK_WORDS);
      for (int address = 0; address < BANK_WORDS; address++) begin
        advance_profile[bank * BANK_WORDS + address] = bist_result[address];
      end
    end
  endtask

  task automatic advance_compare(input string what);
    string sites;
    sites = "";
    for (int site = 0; site < 16; site++) begin
      bit same;
      same = 1'b1;
      for (int bin = 0; bin < 128; bin++) begin
        int index;
        index = (site / 4) * BANK_WORDS + (site % 4) * 128 + bin;
        if (advance_profile[index] !== reference_profile[index]) same = 1'b0;
      end
      if (!same) sites = {sites, $sformatf(" %0d", site)};
    end
    memory_words_compared += 4 * BANK_WORDS;
    check(sites == "", $sformatf("%s: the profiles of sites%s differ from the reference", what, sites));
  endtask

  // a fresh core reset, then the pattern as its first symbol
  task automatic advance_restart();
    int words_before;
    reader_enabled = 1'b0;
    core_reset_now();
    core_cycles(64);
    advance_configure();
    words_before = report_words_read;
    advance_send(ADVANCE_FRAME, 4, 2, 1'b1);
    advance_wait(1, words_before, "first symbol after a core reset");
  endtask

  // The first pattern after a core reset is derotated by the phases of reset, and its profile is the reference.
  task automatic advance_keep_reference();
    reference_profile = advance_profile;
    for (int site = 0; site < 16; site++) begin
      bit nonzero;
      nonzero = 1'b0;
      for (int bin = 0; bin < 128; bin++) begin
        if (reference_profile[(site / 4) * BANK_WORDS + (site % 4) * 128 + bin] != 64'h0) nonzero = 1'b1;
      end
      check(nonzero, $sformatf("reference profile of site %0d is zero", site));
    end
  endtask

  task automatic test_advance_cut();
    int words_before;
    string what;
    watchdog_ns = $realtime + 6.0e6;

    // BIST entry cuts the advance of a symbol four symbol times after the pattern. The session reads the
    // pattern's profile, and the pattern follows the exit. A later cut advances more sites, so on a
    // design that keeps part of an advance each step shows its own sites.
    advance_restart();
    foreach (bist_cut_cycles[step]) begin
      advance_send(ADVANCE_FRAME + step, 5, 0, 1'b0);
      core_cycles(bist_cut_cycles[step] - 1);
      bist_enter();
      advance_read_profile();
      bist_exit();
      if (step == 0) advance_keep_reference();
      else advance_compare(what);
      words_before = report_words_read;
      advance_send(ADVANCE_FRAME + step + 1, 4, 2, 1'b1);
      what = $sformatf("symbol after BIST entry %0d cycles into a phase advance", bist_cut_cycles[step]);
      advance_wait(2 + step, words_before, what);
    end
    bist_enter();
    advance_read_profile();
    bist_exit();
    advance_compare(what);
    reg_expect(STATUS, 32'h1F, 32'h0, "STATUS after the BIST cuts");
    reg_expect(ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after the BIST cuts");

    // CTRL.enable cuts the advance of the pattern 120 symbol times on, which is then taken with dt = 0
    advance_restart();
    words_before = report_words_read;
    advance_send(ADVANCE_FRAME + 1, 4, 2, 1'b1);
    core_cycles(ENABLE_CUT_CYCLES);
    reg_write(CTRL, 32'h0);
    reg_write(CTRL, 32'h1);
    what = $sformatf("symbol taken after CTRL.enable was cleared %0d cycles into its phase advance", ENABLE_CUT_CYCLES);
    advance_wait(2, words_before, what);
    bist_enter();
    advance_read_profile();
    bist_exit();
    advance_compare(what);
    reg_expect(STATUS, 32'h1F, 32'h0, "STATUS after the enable cut");
    reg_expect(ERRORS, 32'hFFFF_FFFF, 32'h0, "ERRORS after the enable cut");
    reader_enabled = 1'b0;
  endtask

  // RESET TESTS
  // OKAY is taken only with the right data and within four hclk cycles of the core reset, the
  // time its flag takes to reach the slave when its first edge takes the change late.
  task automatic sweep_core_reset_on_access();
    logic [11:0] target;
    logic [11:0] first;
    logic [31:0] pattern;
    logic [31:0] data;
    logic [31:0] first_data;
    logic error;
    logic first_error;
    bit aborted;
    realtime done_time;
    int okay_count;
    int error_count;
    target = SITE_SEED + 12'h14;
    first = SITE_SEED + 12'h18;
    okay_count = 0;
    error_count = 0;
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 14; offset++) begin
        pattern = (random32() & 32'h7FFF_FFFF) | 32'h1;
        reg_write_retry(target, pattern);
        fork
          begin
            bus_acquire();
            ahb_transfer(target, write[0], HSIZE_WORD, HTRANS_NONSEQ, ~pattern, 1'b0, data, error, aborted);
            // the transfer ended at the edge before the drive delay
            done_time = $realtime - DRIVE_DELAY;
            bus_release();
          end
          begin
            wait (monitor_active && monitor_address == target);
            #(offset * HCLK_PERIOD + random_below(20) * 1.0);
            core_reset_now();

            // an access right after release gets ERROR while flushing or completes
            ahb_write(first, pattern ^ 32'h5555_5555, first_error);
          end
        join
        if (done_time <= core_reset_time) begin
          check(!error && (write || data == pattern),
                $sformatf("access finished before the core reset reads %h with %s", data, error ? "ERROR" : "OKAY"));
        end else if (!error) begin
          check(done_time <= core_reset_time + 4.0 * HCLK_PERIOD,
                $sformatf("access ended OKAY %0.1f ns after core_rst_n asserted", done_time - core_reset_time));
          check(write || data == pattern,
                $sformatf("read with the core reset %0d hclk cycles into it ended OKAY %0.1f ns after the reset with %h, not %h",
                          offset, done_time - core_reset_time, data, pattern));
        end
        if (error) error_count++;
        else okay_count++;
        reg_read_retry(target, data);
        check_value("register after a core reset during an access to it", data & 32'h7FFF_FFFF, 32'h0);
        reg_read_retry(first, first_data);
        check_value("register written right after core_rst_n", first_data & 32'h7FFF_FFFF,
                    first_error ? 32'h0 : (pattern ^ 32'h5555_5555) & 32'h7FFF_FFFF);
      end
    end
    $display("NOTE: core reset sweep over an access: %0d OKAY, %0d ERROR", okay_count, error_count);
    check(error_count > 0 && okay_count > 0, "the core reset sweep did not straddle the end of the access");
  endtask

  // A core reset that lands between 60 ns before and 18 ns after the address phase is driven meets
  // the slave's flag in its address, data or wait cycle, and each of them must end the access with
  // ERROR and leave the register at its reset value.
  task automatic sweep_core_reset_at_address_phase();
    logic [11:0] target;
    logic [31:0] data;
    logic error;
    bit aborted;
    int error_count;
    target = SITE_SEED + 12'h24;
    error_count = 0;
    for (int write = 0; write < 2; write++) begin
      for (int step = 0; step < 32; step++) begin
        reg_write_retry(target, (random32() & 32'h7FFF_FFFF) | 32'h1);
        bus_acquire();
        hclk_step();
        fork
          begin
            #(step * 2.5);
            core_reset_now();
          end
          begin
            hclk_cycles(3);
            ahb_transfer(target, write[0], HSIZE_WORD, HTRANS_NONSEQ, 32'h7654_3210, 1'b1, data, error, aborted);
          end
        join
        bus_release();
        check(error && !aborted, $sformatf("%s of %h with core_rst_n asserted %0.1f ns from its address phase ended OKAY",
                                           write ? "write" : "read", target, step * 2.5 - 60.0));
        if (error) error_count++;
        reg_read_retry(target, data);
        check_value("register after an access cut at its address phase", data & 32'h7FFF_FFFF, 32'h0);
      end
    end
    $display("NOTE: core reset sweep over the address phase: %0d of 64 accesses ended with ERROR", error_count);
  endtask

  // With test_mode high and scan_en low the reset synchronisers pass the resets straight through,
  // and the block must still reset and answer as in function.
  task automatic check_test_mode_function();
    logic [11:0] target;
    logic [31:0] data;
    target = SITE_SEED + 12'h28;
    test_mode = 1'b1;
    core_cycles(8);
    reg_write_retry(target, 32'h1357_9BDF);
    reg_expect(target, 32'h7FFF_FFFF, 32'h1357_9BDF, "SITE_SEED written with test_mode high");
    fork
      core_reset_now();
      fe_reset_now();
    join
    reg_read_retry(target, data);
    check_value("SITE_SEED after core_rst_n with test_mode high", data & 32'h7FFF_FFFF, 32'h0);
    reg_expect(INT_CONFIG, 32'h7F3F, INT_CONFIG_RESET, "INT_CONFIG after core_rst_n with test_mode high");
    fe_idle(16);
    check(pilot_ready, "pilot_ready low after the resets with test_mode high");
    check_core_reset_without_clock();
    test_mode = 1'b0;
    core_cycles(8);
    reg_write(target, 32'h2468_ACE0);
    reg_expect(target, 32'h7FFF_FFFF, 32'h2468_ACE0, "SITE_SEED written after test_mode falls");
  endtask

  // CORE RESET WITH CORE_CLK STOPPED
  // test_mode hands core_rst_n straight to the flops, so a core reset applied while core_clk stands
  // still must clear them with no clock edge at all. One write after a core reset leaves the request
  // toggle at 1, and a stage of its synchroniser that kept that 1 through the second reset would
  // replay the write once the clock returns.
  task automatic check_core_reset_without_clock();
    logic [11:0] target;
    logic [31:0] data;
    target = SITE_SEED + 12'h2C;
    core_reset_now();
    reg_write_retry(target, 32'h0ACE_1357);
    core_cycles(8);

    core_clock_held = 1'b1;
    #(core_period);
    core_reset_now();
    #(core_period);
    core_clock_held = 1'b0;

    reg_read_retry(target, data);
    check_value("SITE_SEED after a core reset with core_clk stopped", data & 32'h7FFF_FFFF, 32'h0);
    reg_write(target, 32'h3579_BDF1);
    reg_expect(target, 32'h7FFF_FFFF, 32'h3579_BDF1, "SITE_SEED written after a core reset with core_clk stopped");
  endtask

  // HRESETN OVER A CORE ACCESS
  task automatic sweep_hreset_on_access();
    logic [11:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic error;
    bit aborted;
    int kept;
    int written;
    target = SITE_SEED + 12'h1C;
    kept = 0;
    written = 0;
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 13; offset++) begin
        old_value = random32() & 32'h7FFF_FFFF;
        new_value = random32() & 32'h7FFF_FFFF;
        reg_write(target, old_value);
        fork
          begin
            bus_acquire();
            ahb_transfer(target, write[0], HSIZE_WORD, HTRANS_NONSEQ, new_value, 1'b0, data, error, aborted);
            if (aborted) wait (!hreset_active);
            bus_release();
          end
          begin
            wait (monitor_active && monitor_address == target);
            #(offset * HCLK_PERIOD);
            hreset_now(1'b0);
          end
        join
        reg_read(target, data);
        if (write) begin
          check(data == old_value || data == new_value,
                $sformatf("register reads %h after hresetn cut a write of %h over %h", data, new_value, old_value));
          if (data == old_value) kept++;
          else written++;
        end else begin
          check_value("register after hresetn cut a read of it", data, old_value);
        end
        new_value = random32() & 32'h7FFF_FFFF;
        reg_write(target, new_value);
        reg_expect(target, 32'h7FFF_FFFF, new_value, "register written after hresetn");
      end
    end
    $display("NOTE: hresetn sweep over a write: %0d cancelled, %0d completed", kept, written);
  endtask

  // Quarter fe_clk steps put a reset on every stage of a word crossing the pilot FIFO.
  task automatic sweep_resets_on_pilot_transfer();
    int waits;
    for (int kind = 0; kind < 2; kind++) begin
      for (int step = 0; step < 40; step++) begin
        reg_write_retry(MBSFN_MAP0, 32'h3FFF_FFFF);
        reg_write_retry(CTRL, 32'h1);
        fe_step();
        fork
          send_words(make_descriptor(step, 2, 2, 48), 0, 48);
          begin
            wait (stream_word == 6);
            #(step * FE_PERIOD / 4.0 + random_below(10) * 0.1);
            if (kind == 0) fe_reset_now();
            else core_reset_now();
          end
        join
        waits = 0;
        while (!pilot_ready && waits < 200) begin
          fe_step();
          waits++;
        end
        check(pilot_ready, $sformatf("pilot_ready still low %0d fe_clk cycles after %s", waits,
                                     kind == 0 ? "fe_rst_n" : "core_rst_n"));
      end
    end
  endtask

  // Symbols at 640 fe_clk cycles make correlation, extraction and drops overlap the resets.
  task automatic stream_random_traffic();
    int frame;
    int slot;
    int symbol;
    frame = 0;
    slot = 0;
    symbol = 0;
    stream_index = 0;
    while (!stream_stop) begin
      send_words(make_descriptor(frame, slot, symbol, SYMBOL_WORDS), 0, SYMBOL_WORDS);
      symbols_sent++;
      fe_idle(40);
      symbol++;
      if (symbol == 6) begin
        symbol = 0;
        slot++;
        if (slot == 20) begin
          slot = 0;
          frame = (frame + 1) % 1024;
        end
      end
    end
    stream_index = -1;
  endtask

  bit background_stop = 1'b0;
  bit background_running = 1'b0;

  task automatic background_accesses();
    logic [31:0] data;
    logic error;
    bit aborted;
    background_running = 1'b1;
    while (!background_stop) begin
      case (random_below(4))
        0: begin
          ahb_access(ID, 1'b0, HSIZE_WORD, 32'h0, data, error, aborted);
          check(aborted || (!error && data == ID_VALUE), $sformatf("ID reads %h during resets", data));
        end
        1: ahb_access(STATUS, 1'b0, HSIZE_WORD, 32'h0, data, error, aborted);
        2: ahb_access(PSF + 12'h40, 1'b1, HSIZE_WORD, random32(), data, error, aborted);
        default: ahb_access(INT_CONFIG, 1'b0, HSIZE_WORD, 32'h0, data, error, aborted);
      endcase
      hclk_cycles(random_below(8));
    end
    background_running = 1'b0;
  endtask

  task automatic configure_traffic();
    reg_write_retry(MBSFN_MAP0, 32'h3FFF_FFFF);
    reg_write_retry(MBSFN_MAP1, 32'h3FF);
    reg_write_retry(INT_CONFIG, 32'h0000_0101);
    reg_write_retry(SITE_SEED, 32'h1234_5678);
    reg_write_retry(CTRL, 32'h1);
  endtask

  task automatic random_resets_during_traffic();
    int kind;
    reader_enabled = 1'b1;
    reader_compare = 1'b0;
    reg_write(IRQ_ENABLE, 32'h1);
    configure_traffic();
    stream_stop = 1'b0;
    background_stop = 1'b0;
    fork
      stream_random_traffic();
      background_accesses();
    join_none
    for (int reset = 0; reset < 16; reset++) begin
      core_cycles(1500 + random_below(4000));
      #(random_below(1000) * 0.01);
      kind = reset % 4;
      case (kind)
        0: core_reset_now();
        1: fe_reset_now();
        2: hreset_now(1'b0);
        default: all_reset_now();
      endcase
      if (kind == 0 || kind == 3) configure_traffic();
    end
    core_cycles(3000);
    stream_stop = 1'b1;
    background_stop = 1'b1;
    wait (stream_index == -1 && !background_running);
    stream_stop = 1'b0;
    reader_enabled = 1'b0;
  endtask

  task automatic test_resets();
    watchdog_ns = $realtime + 10.0e6;
    sweep_core_reset_on_access();
    sweep_core_reset_at_address_phase();
    check_test_mode_function();
    sweep_hreset_on_access();
    sweep_resets_on_pilot_transfer();
    random_resets_during_traffic();

    // all together, then the block must still work end to end
    all_reset_now();
    core_cycles(64);
    run_first_integration("short_integrations");
  endtask

  // The symbol cut by fe_rst_n is sent again from its first word, so the case's results still hold.
  int hreset_symbol = -1;

  task automatic test_reset_traffic();
    int accepted;
    load_case("short_integrations");
    if (!case_ok) return;
    accepted = 0;
    cut_symbol = -1;
    hreset_symbol = -1;
    for (int index = 0; index < symbol_count; index++) begin
      if (symbol_file[index][19]) begin
        accepted++;
        if (accepted == 2) cut_symbol = index;
        if (accepted == 4) hreset_symbol = index;
      end
    end
    if (hreset_symbol < 0) begin
      fail("short_integrations has fewer than four accepted symbols");
      return;
    end
    cut_word = 311;
    accepted_start.delete();
    accepted_end.delete();
    accepted_descriptor.delete();
    accepted_sent = 0;
    watchdog_ns = $realtime + symbol_count * COMPRESSED_SLOT_CYCLES * FE_PERIOD + 600000.0 * core_period;
    apply_config();
    start_reader(1'b1);
    fork
      begin
        // with whole records waiting in the FIFO
        logic [31:0] level;
        wait (records_compared >= 2);
        reader_enabled = 1'b0;
        level = 0;
        for (int poll = 0; poll < 200 && level < 2 * RECORD_WORDS; poll++) begin
          core_cycles(100);
          reg_read(REPORT_LEVEL, level);
        end
        check(level >= 2 * RECORD_WORDS, $sformatf("REPORT_LEVEL reached only %0d before hresetn", level));
        hreset_now(1'b0);
        reader_enabled = 1'b1;
        // in the middle of a symbol transfer
        wait (stream_index == hreset_symbol && stream_word >= 100);
        hreset_now(1'b0);
      end
    join_none
    stream_case(0, symbol_count);
    wait_case_end(1'b1);
    check(hresets == 2, $sformatf("%0d of 2 hresetn pulses were applied", hresets));
    check(records_lost >= 2, $sformatf("%0d records lost, though the FIFO held at least two at hresetn", records_lost));
    check(fe_resets == 1, "the fe_rst_n cut was not applied");
    check_counters();
    $display("NOTE: %0d records read, %0d lost in the hresetn flushes", records_compared, records_lost);
    check(next_record == expected_records, "the last report record was not read");
    check_memories();
  endtask

  // REQUESTS THAT MEET THE TRACKER
  // The meets case gives every site one echo with ITER_MAX 1, so site k's record is published
  // exactly k x 170 core cycles after site 0's. The irq edge of each record bounds its publish edge
  // to one hclk period, and a few records pin it to one core edge. A core register write then lands
  // at a chosen cycle of a later site's update. The latencies are measured on this design: irq rises
  // 5 hclk edges after the first one that follows the publish, and a write acts in the cycle that
  // ends 5 core edges after the first one that follows the hclk edge ending its data phase.
  localparam int MEET_SITE_CYCLES = 170;
  localparam int MEET_STORE_CYCLE = -8;        // STORE of a site's update, from its publish edge
  localparam int MEET_WORDS_CYCLE = -4;        // a cycle in the middle of its six record words
  localparam int MEET_WRITEBACK_CYCLE = -45;   // first write-back of its subtraction
  localparam int MEET_IRQ_EDGES = 5;
  localparam int MEET_WRITE_EDGES = 5;
  localparam longint HCLK_PS = longint'(HCLK_PERIOD * 1000.0);
  localparam longint HCLK_FIRST_EDGE_PS = longint'((HCLK_START + HCLK_PERIOD / 2.0) * 1000.0);

  bit meet_capture = 1'b0;
  realtime meet_irq_times [$];
  longint meet_core_ps = 8680;
  longint meet_publish_low = 0;
  longint meet_publish_high = 0;
  bit meet_bounded = 1'b0;
  bit meet_calibrated = 1'b0;

  always @(posedge irq) if (meet_capture) meet_irq_times.push_back($realtime);

  function automatic longint to_ps(input realtime value);
    return longint'(value * 1000.0);
  endfunction

  // first core edge at or after a time
  function automatic longint core_edge_from(input longint time_ps);
    longint first;
    first = meet_core_ps / 2;
    if (time_ps <= first) return first;
    return first + ((time_ps - first + meet_core_ps - 1) / meet_core_ps) * meet_core_ps;
  endfunction

  function automatic longint hclk_edge_from(input longint time_ps);
    if (time_ps <= HCLK_FIRST_EDGE_PS) return HCLK_FIRST_EDGE_PS;
    return HCLK_FIRST_EDGE_PS + ((time_ps - HCLK_FIRST_EDGE_PS + HCLK_PS - 1) / HCLK_PS) * HCLK_PS;
  endfunction

  // Narrows the publish edge of site 0 with the irq edge of site k's record.
  task automatic meet_calibrate(input int site, input realtime irq_time);
    longint shift;
    longint low;
    longint high;
    shift = longint'(site) * MEET_SITE_CYCLES * meet_core_ps;
    low = to_ps(irq_time) - (MEET_IRQ_EDGES + 1) * HCLK_PS - shift;
    high = to_ps(irq_time) - MEET_IRQ_EDGES * HCLK_PS - shift;
    if (!meet_bounded) begin
      meet_publish_low = low;
      meet_publish_high = high;
      meet_bounded = 1'b1;
    end else begin
      if (low > meet_publish_low) meet_publish_low = low;
      if (high < meet_publish_high) meet_publish_high = high;
    end
    check(core_edge_from(meet_publish_low) <= meet_publish_high,
          $sformatf("irq of site %0d's record at %0.1f ns does not fit the record period", site, irq_time));
    meet_calibrated = core_edge_from(meet_publish_low) + meet_core_ps > meet_publish_high;
  endtask

  function automatic longint meet_cycle_end(input int site, input int cycle);
    return core_edge_from(meet_publish_low) + (longint'(site) * MEET_SITE_CYCLES + cycle) * meet_core_ps;
  endfunction

  // The hclk edge after which a write must be driven to act in the cycle ending at a core edge, or 0.
  function automatic longint meet_start_edge(input longint action_end);
    longint sampling;
    longint start_edge;
    sampling = action_end - MEET_WRITE_EDGES * meet_core_ps;
    start_edge = hclk_edge_from(sampling - meet_core_ps - 2 * HCLK_PS + 100);
    if (start_edge + 2 * HCLK_PS < sampling - 100) return start_edge;
    return 0;
  endfunction

  // Drives a write whose address phase follows the hclk edge given, with the bus idle before it.
  task automatic meet_timed_write(input longint start_edge, input logic [11:0] address, input logic [31:0] data,
                                  output bit in_time);
    logic [31:0] unused;
    logic error;
    bit aborted;
    in_time = to_ps($realtime) + 5 * HCLK_PS < start_edge;
    if (!in_time) return;
    bus_acquire();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    #((start_edge - to_ps($realtime)) / 1000.0 + DRIVE_DELAY);
    ahb_transfer(address, 1'b1, HSIZE_WORD, HTRANS_NONSEQ, data, 1'b1, unused, error, aborted);
    bus_release();
    check(!error && !aborted, $sformatf("timed write to %h ended with ERROR", address));
  endtask

  task automatic meet_wait_record(input int count, output bit arrived);
    realtime deadline;
    deadline = $realtime + 4 * MEET_SITE_CYCLES * core_period + (count == 1 ? 60000.0 * core_period : 0.0);
    while (meet_irq_times.size() < count && $realtime < deadline) core_step();
    arrived = meet_irq_times.size() >= count;
  endtask

  task automatic meet_read_record(output logic [31:0] words [RECORD_WORDS], output bit whole);
    logic [31:0] level;
    reg_read(REPORT_LEVEL, level);
    whole = level == RECORD_WORDS;
    check(whole, $sformatf("REPORT_LEVEL reads %0d with one record expected", level));
    for (int word = 0; word < RECORD_WORDS; word++) reg_read(REPORT_DATA, words[word]);
  endtask

  function automatic logic [31:0] meet_expected(input int site, input int word);
    return report_file[site * RECORD_WORDS + word][31:0];
  endfunction

  task automatic meet_check_exact(input int site, input logic [31:0] words [RECORD_WORDS], input string what);
    for (int word = 0; word < RECORD_WORDS; word++) begin
      check_value($sformatf("%s: site %0d record word %0d", what, site, word), words[word], meet_expected(site, word));
    end
  endtask

  // Offsets, in cycles from the targeted one, in the order each kind of write tries them. Same-site
  // writes and resets rotate through the update, STORE and after it, and the others aim at STORE.
  int meet_update_offsets [5] = '{0, -1, -2, 1, -3};
  int meet_perf_offsets [3] = '{0, 1, -1};
  int meet_fixed_offsets [5] = '{0, -1, 1, -2, 2};

  task automatic meet_epoch(input int epoch);
    logic [31:0] words [RECORD_WORDS];
    logic [31:0] data;
    logic [31:0] final_track [16];
    int offset [16];
    bit touched [16];
    bit skipped [16];
    int outcome_count [3];
    int rotation;
    bit arrived;
    bit whole;
    bit in_time;
    int records;

    if (epoch > 0) begin
      all_reset_now();
      core_cycles(64);
    end
    apply_config();
    reg_write(IRQ_ENABLE, 32'h1);
    meet_irq_times.delete();
    meet_bounded = 1'b0;
    meet_calibrated = 1'b0;
    meet_capture = 1'b1;
    outcome_count = '{0, 0, 0};
    rotation = 0;
    records = 0;
    for (int site = 0; site < 16; site++) begin
      touched[site] = 1'b0;
      skipped[site] = 1'b0;
      offset[site] = 0;
      final_track[site] = expect_file[5 + site][31:0];
    end
    stream_case(0, symbol_count);

    for (int site = 0; site < 16; site++) begin
      logic [11:0] address;
      logic [31:0] value;
      int target;
      int kind;
      int choices;
      longint start;

      // record of this site, unless a flush or the final abort removed it
      if (!skipped[site]) begin
        meet_wait_record(records + 1, arrived);
        check(arrived, $sformatf("meets epoch %0d: no record of site %0d", epoch, site));
        if (!arrived) return;
        if (!touched[site]) meet_calibrate(site, meet_irq_times[records]);
        records++;
        records_compared++;
        meet_read_record(words, whole);
        if (epoch == 0 && touched[site]) begin
          kind = offset[site] < 0 ? 0 : offset[site] == 0 ? 1 : 2;
          outcome_count[kind]++;
          for (int word = 1; word < 5; word++) begin
            check_value($sformatf("site %0d record word %0d after a write %0d cycles from STORE", site, word, offset[site]),
                        words[word], meet_expected(site, word));
          end
          check_value($sformatf("site %0d record word 0 after a write %0d cycles from STORE", site, offset[site]), words[0],
                      meet_expected(site, 0) & ~(kind == 1 ? 32'h80 : 32'h0));
          check_value($sformatf("site %0d record word 5 after a write %0d cycles from STORE", site, offset[site]), words[5],
                      {kind == 2 ? meet_expected(site, 5)[31:16] : final_track[site][31:16],
                       meet_expected(site, 5)[15:0]});
        end else begin
          meet_check_exact(site, words, $sformatf("meets epoch %0d", epoch));
        end
      end
      if (site == 15 || !meet_calibrated) continue;

      // hresetn on every fourth site of the last epoch, flushing that site's record
      if (epoch == 2 && (site + 1) % 4 == 0) begin
        longint reset_edge;
        reset_edge = hclk_edge_from(meet_cycle_end(site + 1, MEET_STORE_CYCLE - 4));
        check(to_ps($realtime) < reset_edge, $sformatf("hresetn came too late for site %0d's record", site + 1));
        if (to_ps($realtime) < reset_edge) #((reset_edge - to_ps($realtime)) / 1000.0 + DRIVE_DELAY);
        hreset_now(1'b1);
        touched[site + 1] = 1'b1;
        skipped[site + 1] = 1'b1;
        reg_read(REPORT_LEVEL, data);
        check_value($sformatf("REPORT_LEVEL after hresetn over site %0d's record", site + 1), data, 32'h0);
        continue;
      end

      // the write for the next site's update
      target = MEET_STORE_CYCLE;
      value = 32'h0;
      choices = 5;
      case (epoch)
        0: begin
          address = SITE_TRACK + 12'(4 * (site + 1));
          value = {16'(16'h0200 + 16'h0111 * (site + 1)), 16'h0};
        end
        1: begin
          if (site % 2 == 0) begin
            address = SITE_TRACK + 12'(4 * site);
            value = {16'(16'h0700 + site), 16'h0};
          end else begin
            address = PERF_LATENCY;
            target = MEET_WRITEBACK_CYCLE;
            choices = 3;
          end
        end
        default: begin
          address = CTRL;
          value = 32'h3;
          if (site + 1 == 15) begin
            value = 32'h0;
            target = MEET_WORDS_CYCLE;
          end
        end
      endcase

      // the first offset in order that an hclk edge can reach
      start = 0;
      for (int attempt = 0; attempt < choices && start == 0; attempt++) begin
        int candidate;
        if ((epoch == 0 || (epoch == 2 && value != 32'h0)) && choices == 5) begin
          candidate = meet_update_offsets[(rotation + attempt) % 5];
        end else if (address == PERF_LATENCY) begin
          candidate = meet_perf_offsets[(rotation + attempt) % 3];
        end else begin
          candidate = meet_fixed_offsets[attempt];
        end
        start = meet_start_edge(meet_cycle_end(site + 1, target + candidate));
        if (start != 0) begin
          offset[site + 1] = candidate;
          rotation = rotation + attempt + 1;
        end
      end
      check(start != 0, $sformatf("meets epoch %0d: no hclk edge reaches site %0d's update", epoch, site + 1));
      if (start == 0) continue;
      meet_timed_write(start, address, value, in_time);
      check(in_time, $sformatf("meets epoch %0d: the bench missed the update of site %0d", epoch, site + 1));
      if (!in_time) continue;
      touched[site + 1] = 1'b1;

      // what software sees right away, and at the end
      case (epoch)
        0: final_track[site + 1][31:16] = value[31:16];
        1: begin
          if (address == PERF_LATENCY) begin
            reg_read(PERF_LATENCY, data);
            check_value($sformatf("PERF_LATENCY cleared %0d cycles from site %0d's first write-back",
                                  offset[site + 1], site + 1), data, offset[site + 1] <= 0 ? 32'h0800 : 32'h0);
          end else begin
            final_track[site][31:16] = value[31:16];
          end
        end
        default: begin
          if (value == 32'h3) begin
            for (int other = 0; other <= site; other++) final_track[other] = 32'h0;
            if (offset[site + 1] > 0) final_track[site + 1] = 32'h0;
            reg_read(SITE_TRACK + 12'(4 * (site + 1)), data);
            check_value($sformatf("SITE_TRACK[%0d] after tracker_reset %0d cycles from STORE", site + 1, offset[site + 1]),
                        data, final_track[site + 1]);
          end else begin
            skipped[site + 1] = 1'b1;
          end
        end
      endcase
    end

    // software state at the end
    meet_capture = 1'b0;
    core_cycles(200);
    reg_read(REPORT_LEVEL, data);
    check_value($sformatf("meets epoch %0d REPORT_LEVEL at the end", epoch), data, 32'h0);
    reg_read(INTEGRATIONS, data);
    check_value($sformatf("meets epoch %0d INTEGRATIONS", epoch), data, {expect_file[2][15:0], expect_file[1][15:0]});
    reg_read(STATUS, data);
    check_value($sformatf("meets epoch %0d STATUS", epoch), data, 32'h0);
    for (int site = 0; site < 16; site++) begin
      reg_read(SITE_TRACK + 12'(4 * site), data);
      check_value($sformatf("meets epoch %0d SITE_TRACK[%0d]", epoch, site), data, final_track[site]);
    end
    if (epoch == 0) begin
      $display("NOTE: same-site writes inside the update %0d, at STORE %0d, after it %0d", outcome_count[0],
               outcome_count[1], outcome_count[2]);
      check(outcome_count[0] > 0 && outcome_count[1] > 0 && outcome_count[2] > 0,
            "the same-site writes did not land inside, at and after a STORE");
      check_memories();
    end
  endtask

  task automatic test_meets();
    watchdog_ns = $realtime + 4.0e6;
    reader_enabled = 1'b0;
    load_case("meets");
    if (!case_ok) return;
    meet_core_ps = to_ps(core_period);
    for (int epoch = 0; epoch < 3; epoch++) meet_epoch(epoch);
  endtask

  // BUSY ACROSS THE COPY PASS
  // One reference symbol opens an integration of L = 40 and N = 1 that closes after its correlation. Its 16
  // records meet an empty report FIFO with no reader, so 5 fit and 11 are dropped. INTEGRATIONS counts the
  // integration as its copy pass ends, so the first cycle in which a read sees the count is the first of the
  // hand-over to extraction, and STATUS.busy must read 1 in it. A core register read samples the fourth core
  // edge after the first one that follows the end of its address phase, so choosing that hclk edge aims the
  // read at one core cycle. The two constants below were measured on this design. Two trials read INTEGRATIONS
  // one edge before the aimed one and on it, and if either fails the constants must be measured again.
  localparam logic [31:0] BUSY_INT_CONFIG = 32'h0000_0128;  // L = 40, N = 1
  localparam int BUSY_CROSSING_EDGES = 3;   // fe_clk edges from the last word's transfer to its crossing
  localparam int BUSY_COUNT_EDGES = 20043;  // core edges from the crossing to the first after the address phase
  localparam int BUSY_LEAD_LIMIT = 16;
  localparam int BUSY_POLL_CYCLES = 40000;
  localparam int BUSY_SETTLE_CYCLES = 3000;
  localparam int BUSY_FIT_WORDS = (FIFO_WORDS / RECORD_WORDS) * RECORD_WORDS;
  localparam longint FE_PS = longint'(FE_PERIOD * 1000.0);

  // The hclk edge that ends the address phase of a read aimed a number of core edges after the crossing of a
  // word taken at a time, or 0 when none reaches it. An hclk edge within 0.1 ns of a core edge is not used,
  // since the simulator then picks which clock acts first.
  function automatic longint busy_address_edge(input longint word_ps, input int edges);
    longint target;
    longint address_edge;
    target = core_edge_from(word_ps + BUSY_CROSSING_EDGES * FE_PS + 1) + longint'(edges) * meet_core_ps;
    address_edge = hclk_edge_from(target - meet_core_ps + 100);
    if (address_edge <= target - 100) return address_edge;
    return 0;
  endfunction

  task automatic busy_timed_read(input longint address_edge, input logic [11:0] address, output logic [31:0] data,
                                 output bit in_time);
    logic error;
    bit aborted;
    data = 32'h0;
    in_time = to_ps($realtime) + 5 * HCLK_PS < address_edge;
    if (!in_time) return;
    bus_acquire();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    #((address_edge - HCLK_PS - to_ps($realtime)) / 1000.0 + DRIVE_DELAY);
    ahb_transfer(address, 1'b0, HSIZE_WORD, HTRANS_NONSEQ, 32'h0, 1'b1, data, error, aborted);
    bus_release();
    check(!error && !aborted, $sformatf("timed read of %h ended with ERROR", address));
  endtask

  // Once busy reads 0 every record is in the FIFO or dropped and the tracker has stored every site.
  task automatic busy_check_done(input logic [31:0] status, input string what);
    logic [31:0] data;
    logic [31:0] track [16];
    reg_read(REPORT_LEVEL, data);
    check_value($sformatf("%s: REPORT_LEVEL once STATUS.busy reads 0", what), data, BUSY_FIT_WORDS);
    check_value($sformatf("%s: STATUS.report_overflow once STATUS.busy reads 0", what), status[REPORT_OVERFLOW], 1'b1);
    reg_expect(IRQ_STATUS, 32'h3, 32'h3, $sformatf("%s: IRQ_STATUS once STATUS.busy reads 0", what));
    reg_expect(INTEGRATIONS, 32'hFFFF_FFFF, 32'h0001_0001,
               $sformatf("%s: INTEGRATIONS once STATUS.busy reads 0", what));
    for (int site = 15; site >= 0; site--) reg_read(SITE_TRACK + 12'(4 * site), track[site]);

    // nothing moves afterwards
    core_cycles(BUSY_SETTLE_CYCLES);
    reg_read(REPORT_LEVEL, data);
    check_value($sformatf("%s: REPORT_LEVEL %0d cycles later", what, BUSY_SETTLE_CYCLES), data, BUSY_FIT_WORDS);
    for (int site = 0; site < 16; site++) begin
      reg_read(SITE_TRACK + 12'(4 * site), data);
      check_value($sformatf("%s: SITE_TRACK[%0d] %0d cycles after STATUS.busy read 0", what, site, BUSY_SETTLE_CYCLES),
                  data, track[site]);
    end
    reg_expect(STATUS, 32'h1F, 32'h1 << REPORT_OVERFLOW, $sformatf("%s: STATUS at the end", what));
  endtask

  // One integration from reset and one read aimed at a core edge. With to_end, STATUS is then read back to
  // back until busy reads 0.
  task automatic busy_trial(input logic [11:0] address, input int edges, input logic [31:0] mask,
                            input logic [31:0] expected, input bit to_end, input string what);
    logic [63:0] descriptor;
    logic [31:0] data;
    logic [31:0] status;
    longint aligned;
    longint last_word;
    longint address_edge;
    realtime deadline;
    int lead;
    bit in_time;

    all_reset_now();
    core_cycles(64);
    reader_enabled = 1'b0;
    reg_write(INT_CONFIG, BUSY_INT_CONFIG);
    reg_write(MBSFN_MAP0, 32'h3FFF_FFFF);
    reg_write(MBSFN_MAP1, 32'h3FF);
    reg_write(IRQ_ENABLE, 32'h3);
    reg_write(CTRL, 32'h1);

    // a lead that puts an hclk edge in the core cycle before the aimed edge
    fe_step();
    aligned = to_ps($realtime - DRIVE_DELAY);
    lead = 0;
    while (lead < BUSY_LEAD_LIMIT && busy_address_edge(aligned + (lead + SYMBOL_WORDS) * FE_PS, edges) == 0) lead++;
    check(lead < BUSY_LEAD_LIMIT, $sformatf("%s: no lead of the symbol lets an hclk edge reach the aimed cycle", what));
    if (lead >= BUSY_LEAD_LIMIT) return;

    // the symbol, one word per fe_clk cycle
    repeat (lead) fe_step();
    descriptor = make_descriptor(300, 4, 2, SYMBOL_WORDS);
    descriptor[PATTERN_FLAG] = 1'b1;
    send_words(descriptor, 0, SYMBOL_WORDS);
    symbols_sent++;
    last_word = to_ps($realtime - DRIVE_DELAY);
    check(last_word == aligned + (lead + SYMBOL_WORDS) * FE_PS,
          $sformatf("%s: the symbol's last word was taken at %0.3f ns, not %0.3f ns", what, last_word / 1000.0,
                    (aligned + (lead + SYMBOL_WORDS) * FE_PS) / 1000.0));

    // the aimed read
    address_edge = busy_address_edge(last_word, edges);
    busy_timed_read(address_edge, address, data, in_time);
    check(in_time, $sformatf("%s: the bench missed the aimed read", what));
    if (!in_time) return;
    $display("NOTE: %s: last word at %0.3f ns after a lead of %0d, address phase ending at %0.3f ns, read %h",
             what, last_word / 1000.0, lead, address_edge / 1000.0, data);
    check_value($sformatf("%s, %0d core edges after the crossing", what, edges), data & mask, expected);
    if (!to_end) return;

    // STATUS until busy reads 0
    status = data;
    deadline = $realtime + BUSY_POLL_CYCLES * core_period;
    while (status[BUSY] && $realtime < deadline) reg_read(STATUS, status);
    check(!status[BUSY], $sformatf("%s: STATUS.busy still 1 after %0d cycles", what, BUSY_POLL_CYCLES));
    if (!status[BUSY]) busy_check_done(status, what);
  endtask

  task automatic test_busy_hold();
    watchdog_ns = $realtime + 3.0e6;
    meet_core_ps = to_ps(core_period);
    busy_trial(INTEGRATIONS, BUSY_COUNT_EDGES - 1, 32'hFFFF_FFFF, 32'h0, 1'b0, "INTEGRATIONS a cycle before the count");
    busy_trial(INTEGRATIONS, BUSY_COUNT_EDGES, 32'hFFFF_FFFF, 32'h0001_0001, 1'b0,
               "INTEGRATIONS in the first cycle of the count");
    busy_trial(STATUS, BUSY_COUNT_EDGES, 32'h1 << BUSY, 32'h1 << BUSY, 1'b1,
               "STATUS.busy in the first cycle of the count");
  endtask

  // POWER-UP
  task automatic test_power_up();
    check(!irq, "irq high after power-up");
    check_reset_values();
    fe_idle(16);
    check(pilot_ready, "pilot_ready low after power-up");
  endtask

  // MAIN
  initial begin
    string test;
    string chosen;
    string names [$];
    int unsigned seed;
    $timeformat(-9, 1, " ns", 12);
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (seed * 32'h9E37_79B9);
      if (random_state == 32'h0) random_state = 32'h2545_F491;
      $display("NOTE: bench seed %0d", seed);
    end
    if (!$value$plusargs("test=%s", test)) test = "workload";
    test_name = test;
    watchdog_ns = 2.0e6;
    start_clocks_and_resets();
    if (!$value$plusargs("case=%s", chosen)) chosen = "";
    case (test)
      "workload": test_workload(chosen == "" ? "workload_quick" : chosen);
      "short_integrations": names = '{"short_integrations", "short_integrations_several_quick"};
      "full_scale": names = '{"full_scale_quick", "extreme_words"};
      "doppler": names = '{"doppler_wrap", "doppler_loop_quick", "doppler_saturation"};
      "stream_errors": names = '{"stream_errors"};
      // The bench already has its twelve runs, so the busy trials follow the full FIFO in its run.
      "fifo_full": begin
        test_fifo_full();
        test_busy_hold();
      end
      "ahb": test_ahb();
      "bist": test_bist();
      "resets": test_resets();
      "reset_traffic": test_reset_traffic();
      "meets": test_meets();
      // The case's results are those from reset, so a tracker lock, delay, angle or frequency kept from
      // the start state shows in its records, its profiles or SITE_TRACK.
      "power_up": begin
        test_power_up();
        names = '{"meets"};
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    if (chosen != "" && names.size() > 0) names = '{chosen};
    if (names.size() > 0) test_case_list(names, 1'b1, test == "stream_errors");
    finish_bench();
  end

endmodule
