// Per-site Doppler phase and the derotation of each correlator result.
module derotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               abort,
  input  logic               estimate_load,       // an integration opens: take the tracker's estimates
  input  logic [15:0][15:0]  doppler_estimate,
  input  logic               advance_start,       // a symbol is accepted: advance every phase by w x dt
  input  logic [16:0]        advance_step,        // dt in symbol times, held while advancing
  output logic               advancing,
  input  logic [3:0]         drain_site,
  input  logic signed [24:0] drain_i,
  input  logic signed [24:0] drain_q,
  output logic signed [25:0] rotated_i,           // five cycles after the drain
  output logic signed [25:0] rotated_q,
  output logic               rotation_enable      // rotated_i and rotated_q may change at the next edge
);

  // FREQUENCIES AND PHASES
  logic [15:0][15:0]  frequency;
  logic [15:0][19:0]  phase;
  logic [15:0][19:0]  phase_next;
  logic [3:0]         select_site;
  logic [19:0]        selected_phase;
  logic [3:0]         advance_site;
  logic [4:0]         advance_count;
  logic [19:0]        product;
  logic [19:0]        multiplicand;
  logic [16:0]        multiplier;
  logic [19:0]        partial_sum;
  logic               advance_last;
  logic               phase_store;
  logic               frequency_clock;
  logic               phase_clock;
  logic               advance_clock;
  logic [9:0]         table_phase;
  logic signed [12:0] cosine;
  logic signed [12:0] sine;
  logic signed [24:0] early_i;
  logic signed [24:0] early_q;

  clock_gate u_frequency_gate (
    .clk       (clk),
    .enable    (estimate_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (frequency_clock)
  );

  always_ff @(posedge frequency_clock or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else begin
      frequency <= doppler_estimate;
    end
  end

  // The advance and the derotation never overlap, so they share one phase read.
  assign select_site    = advancing ? advance_site : drain_site;
  assign selected_phase = phase[select_site];

  // PHASE ADVANCE
  // A site takes 18 cycles, one load and then one shift-and-add per bit of dt.
  logic        advance_enable;
  logic        advancing_next;
  logic [3:0]  advance_site_next;
  logic [4:0]  advance_count_next;
  logic [19:0] product_next;
  logic [19:0] multiplicand_next;
  logic [16:0] multiplier_next;

  assign partial_sum = product + (multiplier[0] ? multiplicand : 20'd0);
  assign advance_last = advance_count == 5'd17;

  always_comb begin
    advancing_next     = advancing;
    advance_site_next  = advance_site;
    advance_count_next = advance_count;
    product_next       = product;
    multiplicand_next  = multiplicand;
    multiplier_next    = multiplier;
    if (abort) begin
      advancing_next = 1'b0;
    end else if (advance_start) begin
      advancing_next     = 1'b1;
      advance_site_next  = '0;
      advance_count_next = '0;
    end else if (advancing) begin
      if (advance_count == 5'd0) begin
        product_next       = selected_phase;
        multiplicand_next  = 20'(signed'(frequency[advance_site]));
        multiplier_next    = advance_step;
        advance_count_next = 5'd1;
      end else if (advance_last) begin
        advance_count_next = '0;
        advance_site_next  = advance_site + 4'd1;
        advancing_next     = advance_site != 4'd15;
      end else begin
        product_next       = partial_sum;
        multiplicand_next  = multiplicand << 1;
        multiplier_next    = multiplier >> 1;
        advance_count_next = advance_count + 5'd1;
      end
    end
  end

  assign advance_enable = abort || advance_start || advancing;

  clock_gate u_advance_gate (
    .clk       (clk),
    .enable    (advance_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (advance_clock)
  );

  always_ff @(posedge advance_clock or negedge rst_n) begin
    if (!rst_n) begin
      advancing     <= 1'b0;
      advance_site  <= '0;
      advance_count <= '0;
      product       <= '0;
      multiplicand  <= '0;
      multiplier    <= '0;
    end else begin
      advancing     <= advancing_next;
      advance_site  <= advance_site_next;
      advance_count <= advance_count_next;
      product       <= product_next;
      multiplicand  <= multiplicand_next;
      multiplier    <= multiplier_next;
    end
  end

  // PHASE STORE
  // Each new phase waits in a shift register until the last site is done, and all sixteen are stored together, so
  // that an abort part way through leaves every phase as it was.
  logic              site_done;
  logic [14:0][19:0] advanced;      // sites 0 to 14, site 0 at the bottom
  logic              advanced_clock;

  assign site_done      = advancing && advance_last && !abort;
  assign phase_store    = site_done && advance_site == 4'd15;

  clock_gate u_advanced_gate (
    .clk       (clk),
    .enable    (site_done || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (advanced_clock)
  );

  always_ff @(posedge advanced_clock or negedge rst_n) begin
    if (!rst_n) begin
      advanced <= '0;
    end else begin
      advanced <= {partial_sum, advanced[14:1]};
    end
  end

  always_comb begin
    phase_next = phase;
    if (phase_store) begin
      phase_next = {partial_sum, advanced};
    end
  end

  clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (phase_store || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (phase_clock)
  );

  always_ff @(posedge phase_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // ROTATION PIPELINE GATE
  // The pipeline from the drain and the phase to rotated_i and rotated_q runs free, so its gate opens while a value at
  // its input changes and for the four cycles that the change takes to reach the output. The first cycle after reset
  // counts as a change, because the sine table and the Booth digits then leave their reset values.
  logic [9:0] table_phase_next;
  logic       input_change;
  logic       settled;
  logic [3:0] activity;
  logic       rotation_clock;

  assign table_phase_next = selected_phase[19:10];
  assign input_change     = table_phase_next != table_phase || drain_i != early_i || drain_q != early_q || !settled;
  assign rotation_enable  = input_change || |activity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled  <= 1'b0;
      activity <= '0;
    end else begin
      settled  <= 1'b1;
      activity <= {activity[2:0], input_change};
    end
  end

  clock_gate u_rotation_gate (
    .clk       (clk),
    .enable    (rotation_enable || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (rotation_clock)
  );

  // PHASE SELECT AND SINE TABLE
  always_ff @(posedge rotation_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_phase <= '0;
      early_i     <= '0;
      early_q     <= '0;
    end else begin
      table_phase <= table_phase_next;
      early_i     <= drain_i;
      early_q     <= drain_q;
    end
  end

  sine_table u_sine_table (
    .clk    (rotation_clock),
    .phase  (table_phase),
    .cosine (cosine),
    .sine   (sine)
  );

  // BOOTH DIGITS
  // radix-4 Booth recoding
  function automatic logic [6:0] digit_negative(input logic signed [12:0] value);
    logic [14:0] bits;
    logic [6:0]  negative;
    bits = {value[12], value, 1'b0};
    for (int digit = 0; digit < 7; digit++) begin
      negative[digit] = bits[2 * digit + 2];
    end
    return negative;
  endfunction

  function automatic logic [6:0] digit_single(input logic signed [12:0] value);
    logic [14:0] bits;
    logic [6:0]  single;
    bits = {value[12], value, 1'b0};
    for (int digit = 0; digit < 7; digit++) begin
      single[digit] = bits[2 * digit + 1] ^ bits[2 * digit];
    end
    return single;
  endfunction

  function automatic logic [6:0] digit_double(input logic signed [12:0] value);
    logic [14:0] bits;
    logic [6:0]  double;
    bits = {value[12], value, 1'b0};
    for (int digit = 0; digit < 7; digit++) begin
      double[digit] = (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit])
                    | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
    end
    return double;
  endfunction

  // The digits are registered so that the first multiplier stage starts from flops, not from the table.
  logic signed [24:0] middle_i;
  logic signed [24:0] middle_q;
  logic signed [24:0] aligned_i;
  logic signed [24:0] aligned_q;
  logic [6:0]         cosine_negative;
  logic [6:0]         cosine_single;
  logic [6:0]         cosine_double;
  logic [6:0]         sine_negative;
  logic [6:0]         sine_single;
  logic [6:0]         sine_double;
  logic [20:0]        cosine_digits;
  logic [20:0]        sine_digits;

  assign cosine_digits = {digit_negative(cosine), digit_single(cosine), digit_double(cosine)};
  assign sine_digits   = {digit_negative(sine), digit_single(sine), digit_double(sine)};

  always_ff @(posedge rotation_clock or negedge rst_n) begin
    if (!rst_n) begin
      middle_i        <= '0;
      middle_q        <= '0;
      aligned_i       <= '0;
      aligned_q       <= '0;
      cosine_negative <= '0;
      cosine_single   <= '0;
      cosine_double   <= '0;
      sine_negative   <= '0;
      sine_single     <= '0;
      sine_double     <= '0;
    end else begin
      middle_i        <= early_i;
      middle_q        <= early_q;
      aligned_i       <= middle_i;
      aligned_q       <= middle_q;
      {cosine_negative, cosine_single, cosine_double} <= cosine_digits;
      {sine_negative, sine_single, sine_double}       <= sine_digits;
    end
  end

  // ROTATION
  // z_Q takes -S, whose digits are those of S with each sign inverted.
  product_sum u_in_phase (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .enable              (rotation_enable),
    .first_multiplicand  (aligned_i),
    .first_negative      (cosine_negative),
    .first_single        (cosine_single),
    .first_double        (cosine_double),
    .second_multiplicand (aligned_q),
    .second_negative     (sine_negative),
    .second_single       (sine_single),
    .second_double       (sine_double),
    .result              (rotated_i)
  );

  product_sum u_quadrature (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .enable              (rotation_enable),
    .first_multiplicand  (aligned_q),
    .first_negative      (cosine_negative),
    .first_single        (cosine_single),
    .first_double        (cosine_double),
    .second_multiplicand (aligned_i),
    .second_negative     (~sine_negative),
    .second_single       (sine_single),
    .second_double       (sine_double),
    .result              (rotated_q)
  );

  // ASSERTIONS
  // A closed gate must lose no load. The sine table's own next value is not visible here, so its input is checked
  // for a change at the last edge instead.
  assert property (@(posedge clk) disable iff (!rst_n) advance_enable ||
    {advancing_next, advance_site_next, advance_count_next, product_next, multiplicand_next, multiplier_next}
    == {advancing, advance_site, advance_count, product, multiplicand, multiplier});
  assert property (@(posedge clk) disable iff (!rst_n) phase_store || phase_next == phase);
  assert property (@(posedge clk) disable iff (!rst_n) rotation_enable ||
    table_phase_next == table_phase && drain_i == early_i && drain_q == early_q
    && early_i == middle_i && early_q == middle_q && table_phase == $past(table_phase)
    && middle_i == aligned_i && middle_q == aligned_q
    && cosine_digits == {cosine_negative, cosine_single, cosine_double}
    && sine_digits == {sine_negative, sine_single, sine_double});

endmodule
