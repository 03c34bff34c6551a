// ---------------------------------------------------------------------------
// dpd_lane.sv : GMP predistortion lane tile
// ---------------------------------------------------------------------------

module dpd_lane #(
  parameter  int TAPS         = 2,
  localparam int NB_WIDTH     = 12 + 36 * (TAPS - 1),
  localparam int NB_LAG_WIDTH = NB_WIDTH + 12 * (TAPS - 1)
) (
  input  logic                    clk_dsp,
  input  logic                    adv_in,
  input  logic [23:0]             x_in,
  input  logic [140*TAPS-1:0]     coef_in,
  output logic [27:0]             y_out,
  output logic [11:0]             nb_p2_t3_out,
  output logic [NB_WIDTH-1:0]     nb_t4_out,
  output logic [11:0]             nb_lead_out,
  input  logic [11:0]             nb_lead_in,
  input  logic [NB_LAG_WIDTH-1:0] nb_lag_in,
  input  logic                    scan_en,
  // The chain is stitched in the layout, so scan_in has no reader here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    scan_out
);

  localparam int COEF_WIDTH   = 140 * TAPS;
  localparam int POWERS       = 4 + 2 * (TAPS - 1);
  localparam int OUTPUT_WIDTH = 40 + TAPS;

  // Carry bits below these columns are zero for the row layouts of the
  // trees, so the pairs keep no carry there. The magnitude and output pairs
  // also drop the sum bits there, which then never carry.
  localparam int MAGNITUDE_LOW  = 6;
  localparam int GAIN_CARRY_LOW = 3;
  localparam int OUTPUT_LOW     = (TAPS == 1) ? 4 : 3;

  // Power that c2, c4, cg or cd (term 0 to 3) of a tap multiplies, as an
  // index into the T5 powers p2(n), p4(n), p2(n-1), p2(n+1), p4(n-1) and
  // p2(n-2)
  function automatic int operand(input int tap, input int term);
    int index;
    if (tap == 0) begin
      index = term;
    end else if (term == 0) begin
      index = 2;
    end else if (term == 3) begin
      index = 0;
    end else begin
      index = term + 3;
    end
    return index;
  endfunction

  assign scan_out = 1'b0;

  // ---------------------------------------------------------------------------
  // T1 input registers
  // ---------------------------------------------------------------------------

  logic [COEF_WIDTH-1:0] coefficient_t1;
  logic [23:0]           sample_t1;

  gated_register #(
    .WIDTH (COEF_WIDTH + 24)
  ) u_t1 (
    .clk         (clk_dsp),
    .enable      (adv_in),
    .test_enable (scan_en),
    .d           ({coef_in, x_in}),
    .q           ({coefficient_t1, sample_t1})
  );

  // ---------------------------------------------------------------------------
  // T2 carry-save I^2 + Q^2
  // ---------------------------------------------------------------------------

  logic [23:MAGNITUDE_LOW] magnitude_sum;
  logic [23:MAGNITUDE_LOW] magnitude_carry;
  logic [23:MAGNITUDE_LOW] magnitude_sum_t2;
  logic [23:MAGNITUDE_LOW] magnitude_carry_t2;
  logic [23:0]             sample_t2;

  lane_magnitude #(
    .LOW (MAGNITUDE_LOW)
  ) u_magnitude (
    .sample (sample_t1),
    .sum    (magnitude_sum),
    .carry  (magnitude_carry)
  );

  gated_register #(
    .WIDTH (24 + 2 * (24 - MAGNITUDE_LOW))
  ) u_t2 (
    .clk         (clk_dsp),
    .enable      (adv_in),
    .test_enable (scan_en),
    .d           ({sample_t1, magnitude_carry, magnitude_sum}),
    .q           ({sample_t2, magnitude_carry_t2, magnitude_sum_t2})
  );

  // ---------------------------------------------------------------------------
  // T3 p2
  // ---------------------------------------------------------------------------

  logic [11:0] power2;
  logic [11:0] power2_t3;
  logic [23:0] sample_t3;

  lane_power_round #(
    .LOW (MAGNITUDE_LOW)
  ) u_power2 (
    .sum   (magnitude_sum_t2),
    .carry (magnitude_carry_t2),
    .power (power2)
  );

  gated_register #(
    .WIDTH (24 + 12)
  ) u_t3 (
    .clk         (clk_dsp),
    .enable      (adv_in),
    .test_enable (scan_en),
    .d           ({sample_t2, power2}),
    .q           ({sample_t3, power2_t3})
  );

  assign nb_p2_t3_out = power2_t3;

  // ---------------------------------------------------------------------------
  // T4 p4
  // ---------------------------------------------------------------------------

  logic [11:0] power4;
  logic [11:0] power4_t4;
  logic [11:0] power2_t4;
  logic [23:0] sample_t4;

  lane_quartic u_power4 (
    .power2 (power2_t3),
    .power4 (power4)
  );

  gated_register #(
    .WIDTH (24 + 12 + 12)
  ) u_t4 (
    .clk         (clk_dsp),
    .enable      (adv_in),
    .test_enable (scan_en),
    .d           ({sample_t3, power4, power2_t3}),
    .q           ({sample_t4, power4_t4, power2_t4})
  );

  assign nb_lead_out = power2_t4;

  if (TAPS == 1) begin : g_export_1
    assign nb_t4_out = power2_t4;
  end else begin : g_export_2
    assign nb_t4_out = {sample_t4, power4_t4, power2_t4};
  end

  // ---------------------------------------------------------------------------
  // T5 neighbor values
  // ---------------------------------------------------------------------------

  logic [NB_LAG_WIDTH-1:0] lag_t5;
  logic [11:0]             lead_t5;
  logic [23:0]             sample_t5;
  logic [11:0]             power4_t5;
  logic [11:0]             power2_t5;

  gated_register #(
    .WIDTH (NB_LAG_WIDTH + 12 + 24 + 12 + 12)
  ) u_t5 (
    .clk         (clk_dsp),
    .enable      (adv_in),
    .test_enable (scan_en),
    .d           ({nb_lag_in, nb_lead_in, sample_t4, power4_t4, power2_t4}),
    .q           ({lag_t5, lead_t5, sample_t5, power4_t5, power2_t5})
  );

  // ---------------------------------------------------------------------------
  // T6 carry-save gains
  // ---------------------------------------------------------------------------

  logic [POWERS-1:0][11:0] power_t5;
  logic [TAPS-1:0][23:0]   tap_sample_t5;

  assign power_t5[0]      = power2_t5;
  assign power_t5[1]      = power4_t5;
  assign power_t5[2]      = lag_t5[11:0];
  assign power_t5[3]      = lead_t5;
  assign tap_sample_t5[0] = sample_t5;

  if (TAPS == 2) begin : g_lag
    assign power_t5[4]      = lag_t5[23:12];
    assign power_t5[5]      = lag_t5[59:48];
    assign tap_sample_t5[1] = lag_t5[47:24];
  end

  // Booth digits of each power, shared by the taps and components
  logic [POWERS-1:0][6:0] power_one;
  logic [POWERS-1:0][6:0] power_two;
  logic [POWERS-1:0][6:0] power_negative;

  for (genvar power = 0; power < POWERS; power++) begin : g_power
    lane_booth_encode #(
      .WIDTH  (12),
      .SIGNED (1'b0)
    ) u_encode (
      .multiplier (power_t5[power]),
      .one        (power_one[power]),
      .two        (power_two[power]),
      .negative   (power_negative[power])
    );
  end

  // The T1 coefficient register feeds this stage directly, so the gains use
  // the coefficient set of four advances after their sample's T1. The c0
  // row passes this stage's tree levels and is held beside the pair.
  logic [TAPS-1:0][1:0][28:0]              gain_sum;
  logic [TAPS-1:0][1:0][28:GAIN_CARRY_LOW] gain_carry;
  logic [TAPS-1:0][1:0][13:0]              constant_term;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_gain
    logic [3:0][6:0] one;
    logic [3:0][6:0] two;
    logic [3:0][6:0] negative;

    for (genvar term = 0; term < 4; term++) begin : g_term
      assign one[term]      = power_one[operand(tap, term)];
      assign two[term]      = power_two[operand(tap, term)];
      assign negative[term] = power_negative[operand(tap, term)];
    end

    // Component 0 is re, 1 is im
    for (genvar component = 0; component < 2; component++) begin : g_component
      logic [3:0][13:0] coefficient;

      assign constant_term[tap][component] = coefficient_t1[140*tap + 14*component +: 14];

      for (genvar term = 0; term < 4; term++) begin : g_field
        assign coefficient[term] = coefficient_t1[140*tap + 14*(2*term + 2 + component) +: 14];
      end

      lane_gain_tree #(
        .CARRY_LOW (GAIN_CARRY_LOW)
      ) u_tree (
        .coefficient (coefficient),
        .one         (one),
        .two         (two),
        .negative    (negative),
        .sum         (gain_sum[tap][component]),
        .carry       (gain_carry[tap][component])
      );
    end
  end

  logic [TAPS-1:0][1:0][28:0]              gain_sum_t6;
  logic [TAPS-1:0][1:0][28:GAIN_CARRY_LOW] gain_carry_t6;
  logic [TAPS-1:0][1:0][13:0]              constant_term_t6;
  logic [TAPS-1:0][23:0]                   tap_sample_t6;

  gated_register #(
    .WIDTH (TAPS * (2 * (29 + 29 - GAIN_CARRY_LOW + 14) + 24))
  ) u_t6 (
    .clk         (clk_dsp),
    .enable      (adv_in),
    .test_enable (scan_en),
    .d           ({constant_term, gain_carry, gain_sum, tap_sample_t5}),
    .q           ({constant_term_t6, gain_carry_t6, gain_sum_t6, tap_sample_t6})
  );

  // ---------------------------------------------------------------------------
  // T7 gains
  // ---------------------------------------------------------------------------

  logic [TAPS-1:0][1:0][28:0] gain;
  logic [TAPS-1:0][1:0][28:0] gain_t7;
  logic [TAPS-1:0][23:0]      tap_sample_t7;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_gain_add
    for (genvar component = 0; component < 2; component++) begin : g_component
      lane_gain_add #(
        .CARRY_LOW (GAIN_CARRY_LOW)
      ) u_add (
        .sum           (gain_sum_t6[tap][component]),
        .carry         (gain_carry_t6[tap][component]),
        .constant_term (constant_term_t6[tap][component]),
        .gain          (gain[tap][component])
      );
    end
  end

  gated_register #(
    .WIDTH (TAPS * (2 * 29 + 24))
  ) u_t7 (
    .clk         (clk_dsp),
    .enable      (adv_in),
    .test_enable (scan_en),
    .d           ({gain, tap_sample_t6}),
    .q           ({gain_t7, tap_sample_t7})
  );

  // ---------------------------------------------------------------------------
  // T8 carry-save complex product and tap sum
  // ---------------------------------------------------------------------------

  logic [TAPS-1:0][28:0] gain_re;
  logic [TAPS-1:0][28:0] gain_im;
  logic [TAPS-1:0][5:0]  sample_re_one;
  logic [TAPS-1:0][5:0]  sample_re_two;
  logic [TAPS-1:0][5:0]  sample_re_negative;
  logic [TAPS-1:0][5:0]  sample_im_one;
  logic [TAPS-1:0][5:0]  sample_im_two;
  logic [TAPS-1:0][5:0]  sample_im_negative;
  logic [TAPS-1:0][5:0]  minus_im_one;
  logic [TAPS-1:0][5:0]  minus_im_two;
  logic [TAPS-1:0][5:0]  minus_im_negative;

  // Booth digits of x_re, x_im and -x_im
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_sample
    assign gain_re[tap] = gain_t7[tap][0];
    assign gain_im[tap] = gain_t7[tap][1];

    lane_booth_encode #(
      .WIDTH  (12),
      .SIGNED (1'b1),
      .NEGATE (1'b0)
    ) u_encode_re (
      .multiplier (tap_sample_t7[tap][11:0]),
      .one        (sample_re_one[tap]),
      .two        (sample_re_two[tap]),
      .negative   (sample_re_negative[tap])
    );

    lane_booth_encode #(
      .WIDTH  (12),
      .SIGNED (1'b1),
      .NEGATE (1'b0)
    ) u_encode_im (
      .multiplier (tap_sample_t7[tap][23:12]),
      .one        (sample_im_one[tap]),
      .two        (sample_im_two[tap]),
      .negative   (sample_im_negative[tap])
    );

    lane_booth_encode #(
      .WIDTH  (12),
      .SIGNED (1'b1),
      .NEGATE (1'b1)
    ) u_encode_minus_im (
      .multiplier (tap_sample_t7[tap][23:12]),
      .one        (minus_im_one[tap]),
      .two        (minus_im_two[tap]),
      .negative   (minus_im_negative[tap])
    );
  end

  logic [OUTPUT_WIDTH-1:OUTPUT_LOW] output_re_sum;
  logic [OUTPUT_WIDTH-1:OUTPUT_LOW] output_re_carry;
  logic [OUTPUT_WIDTH-1:OUTPUT_LOW] output_im_sum;
  logic [OUTPUT_WIDTH-1:OUTPUT_LOW] output_im_carry;

  // y_re = g_re x_re + g_im (-x_im)
  lane_output_tree #(
    .TAPS (TAPS),
    .LOW  (OUTPUT_LOW)
  ) u_output_re (
    .first_gain      (gain_re),
    .first_one       (sample_re_one),
    .first_two       (sample_re_two),
    .first_negative  (sample_re_negative),
    .second_gain     (gain_im),
    .second_one      (minus_im_one),
    .second_two      (minus_im_two),
    .second_negative (minus_im_negative),
    .sum             (output_re_sum),
    .carry           (output_re_carry)
  );

  // y_im = g_re x_im + g_im x_re
  lane_output_tree #(
    .TAPS (TAPS),
    .LOW  (OUTPUT_LOW)
  ) u_output_im (
    .first_gain      (gain_re),
    .first_one       (sample_im_one),
    .first_two       (sample_im_two),
    .first_negative  (sample_im_negative),
    .second_gain     (gain_im),
    .second_one      (sample_re_one),
    .second_two      (sample_re_two),
    .second_negative (sample_re_negative),
    .sum             (output_im_sum),
    .carry           (output_im_carry)
  );

  logic [OUTPUT_WIDTH-1:OUTPUT_LOW] output_re_sum_t8;
  logic [OUTPUT_WIDTH-1:OUTPUT_LOW] output_re_carry_t8;
  logic [OUTPUT_WIDTH-1:OUTPUT_LOW] output_im_sum_t8;
  logic [OUTPUT_WIDTH-1:OUTPUT_LOW] output_im_carry_t8;

  gated_register #(
    .WIDTH (4 * (OUTPUT_WIDTH - OUTPUT_LOW))
  ) u_t8 (
    .clk         (clk_dsp),
    .enable      (adv_in),
    .test_enable (scan_en),
    .d           ({output_im_carry, output_im_sum, output_re_carry, output_re_sum}),
    .q           ({output_im_carry_t8, output_im_sum_t8, output_re_carry_t8, output_re_sum_t8})
  );

  // ---------------------------------------------------------------------------
  // T9 round and saturate
  // ---------------------------------------------------------------------------

  logic [13:0] result_re;
  logic [13:0] result_im;
  logic [27:0] result_t9;

  lane_output_round #(
    .WIDTH (OUTPUT_WIDTH),
    .LOW   (OUTPUT_LOW)
  ) u_round_re (
    .sum    (output_re_sum_t8),
    .carry  (output_re_carry_t8),
    .result (result_re)
  );

  lane_output_round #(
    .WIDTH (OUTPUT_WIDTH),
    .LOW   (OUTPUT_LOW)
  ) u_round_im (
    .sum    (output_im_sum_t8),
    .carry  (output_im_carry_t8),
    .result (result_im)
  );

  gated_register #(
    .WIDTH (28)
  ) u_t9 (
    .clk         (clk_dsp),
    .enable      (adv_in),
    .test_enable (scan_en),
    .d           ({result_im, result_re}),
    .q           (result_t9)
  );

  // ---------------------------------------------------------------------------
  // T10 output register
  // ---------------------------------------------------------------------------

  gated_register #(
    .WIDTH (28)
  ) u_t10 (
    .clk         (clk_dsp),
    .enable      (adv_in),
    .test_enable (scan_en),
    .d           (result_t9),
    .q           (y_out)
  );

endmodule
