// Per-site Doppler phase and the derotation of each correlator result.
module derotator (
  input  logic               clk,
  input  logic               rst_n,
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
  output logic signed [25:0] rotated_q
);

  // FREQUENCIES AND PHASES
  logic [15:0][15:0] frequency;
  logic [15:0][19:0] phase;
  logic [3:0]        select_site;
  logic [19:0]       selected_phase;
  logic [3:0]        advance_site;
  logic [4:0]        advance_count;
  logic [19:0]       product;
  logic [19:0]       multiplicand;
  logic [16:0]       multiplier;
  logic [19:0]       product_next;
  logic              advance_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else if (estimate_load) begin
      frequency <= doppler_estimate;
    end
  end

  // The advance and the derotation never overlap, so they share one phase read.
  assign select_site    = advancing ? advance_site : drain_site;
  assign selected_phase = phase[select_site];

  // PHASE ADVANCE
  // A site takes 18 cycles, one load and then one shift-and-add per bit of dt.
  assign product_next = product + (multiplier[0] ? multiplicand : 20'd0);
  assign advance_last = advance_count == 5'd17;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advancing     <= 1'b0;
      advance_site  <= '0;
      advance_count <= '0;
      product       <= '0;
      multiplicand  <= '0;
      multiplier    <= '0;
    end else if (abort) begin
      advancing <= 1'b0;
    end else if (advance_start) begin
      advancing     <= 1'b1;
      advance_site  <= '0;
      advance_count <= '0;
    end else if (advancing) begin
      if (advance_count == 5'd0) begin
        product       <= selected_phase;
        multiplicand  <= 20'(signed'(frequency[advance_site]));
        multiplier    <= advance_step;
        advance_count <= 5'd1;
      end else if (advance_last) begin
        advance_count <= '0;
        advance_site  <= advance_site + 4'd1;
        advancing     <= advance_site != 4'd15;
      end else begin
        product       <= product_next;
        multiplicand  <= multiplicand << 1;
        multiplier    <= multiplier >> 1;
        advance_count <= advance_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (advancing && advance_last && !abort) begin
      phase[advance_site] <= product_next;
    end
  end

  // PHASE SELECT AND SINE TABLE
  logic [9:0]         table_phase;
  logic signed [12:0] cosine;
  logic signed [12:0] sine;
  logic signed [24:0] early_i;
  logic signed [24:0] early_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_phase <= '0;
      early_i     <= '0;
      early_q     <= '0;
    end else begin
      table_phase <= selected_phase[19:10];
      early_i     <= drain_i;
      early_q     <= drain_q;
    end
  end

  sine_table u_sine_table (
    .clk    (clk),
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

  always_ff @(posedge clk or negedge rst_n) begin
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
      cosine_negative <= digit_negative(cosine);
      cosine_single   <= digit_single(cosine);
      cosine_double   <= digit_double(cosine);
      sine_negative   <= digit_negative(sine);
      sine_single     <= digit_single(sine);
      sine_double     <= digit_double(sine);
    end
  end

  // ROTATION
  // z_Q takes -S, whose digits are those of S with each sign inverted.
  product_sum u_in_phase (
    .clk                 (clk),
    .rst_n               (rst_n),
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

endmodule
