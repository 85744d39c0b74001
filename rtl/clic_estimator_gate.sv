// G18 and the gate test of one lane and CDM group. The group's four correlator
// sums enter in C1 in carry-save form, are resolved and scaled by 43691 in C1
// and C2, and the gate flags leave in T5, one group per cycle at most. We never
// form the residual R. With W the sum of the present layers' S, the test
// K * S > T * (E - floor(3W / 2)) is 2KS + 3T * W - T * (W & 1) - 2T * E > 0
// where E exceeds floor(3W / 2), and plain S > 0 elsewhere, which keeps a
// product by T off the path behind the squares.
module clic_estimator_gate (
  input  logic        clk,
  // C1, each correlator as a sum and carry pair modulo 2^21
  input  logic [20:0] correlator_sum_i0,
  input  logic [20:0] correlator_sum_q0,
  input  logic [20:0] correlator_sum_i1,
  input  logic [20:0] correlator_sum_q1,
  input  logic [20:0] correlator_carry_i0,
  input  logic [20:0] correlator_carry_q0,
  input  logic [20:0] correlator_carry_i1,
  input  logic [20:0] correlator_carry_q1,
  input  logic [1:0]  present,
  // T1
  output logic [71:0] estimates,     // {GQ1, GI1, GQ0, GI0}
  input  logic [35:0] energy,
  input  logic [15:0] threshold_start,
  // T4
  input  logic [15:0] threshold_test,
  input  logic [9:0]  threshold_test_one,   // Booth digits of 3T
  input  logic [9:0]  threshold_test_two,
  input  logic [9:0]  threshold_test_minus,
  // T5
  output logic [1:0]  pass
);

  localparam int SCALED_WIDTH = 38;
  localparam int SQUARE_WIDTH = 36;
  localparam int SQUARE_ROWS = 11;
  localparam int ENERGY_PRODUCT_WIDTH = 54;
  localparam int TEST_WIDTH = 58;

  // C1: A * 43691 + 2^17 with 43691 = 0xAAAB, in carry-save form. We scale
  // A + 2^20, which has no sign, and fold -2^20 * 43691 and the rounding
  // constant into one row. A is the sum of its pair modulo 2^21.
  localparam logic [SCALED_WIDTH-1:0] SCALE_OFFSET = (SCALED_WIDTH'(1) << 17) - (SCALED_WIDTH'(43691) << 20);

  logic [20:0] correlator_sum [4];
  logic [20:0] correlator_carry [4];
  logic [2*SCALED_WIDTH-1:0] scaled_partial [4];

  assign correlator_sum[0] = correlator_sum_i0;
  assign correlator_sum[1] = correlator_sum_q0;
  assign correlator_sum[2] = correlator_sum_i1;
  assign correlator_sum[3] = correlator_sum_q1;
  assign correlator_carry[0] = correlator_carry_i0;
  assign correlator_carry[1] = correlator_carry_q0;
  assign correlator_carry[2] = correlator_carry_i1;
  assign correlator_carry[3] = correlator_carry_q1;

  for (genvar v = 0; v < 4; v++) begin : g_scale
    logic [20:0] correlator;
    logic [SCALED_WIDTH-1:0] biased;
    logic [10*SCALED_WIDTH-1:0] rows;

    assign correlator = correlator_sum[v] + correlator_carry[v];
    assign biased = SCALED_WIDTH'({~correlator[20], correlator[19:0]});
    assign rows[0 +: SCALED_WIDTH] = biased;
    for (genvar b = 0; b < 8; b++) begin : g_bit
      assign rows[(b+1)*SCALED_WIDTH +: SCALED_WIDTH] = biased << (2 * b + 1);
    end
    assign rows[9*SCALED_WIDTH +: SCALED_WIDTH] = SCALE_OFFSET;

    clic_estimator_csa #(
      .ROWS(10),
      .WIDTH(SCALED_WIDTH)
    ) u_csa (
      .rows(rows),
      .reduced(scaled_partial[v])
    );
  end

  logic [2*SCALED_WIDTH-1:0] scaled_partial_c2 [4];
  logic [1:0] present_c2;

  always_ff @(posedge clk) begin
    scaled_partial_c2 <= scaled_partial;
    present_c2 <= present;
  end

  // C2: finish the scaling
  logic [SCALED_WIDTH-1:0] scaled [4];

  for (genvar v = 0; v < 4; v++) begin : g_sum
    assign scaled[v] = scaled_partial_c2[v][0 +: SCALED_WIDTH] + scaled_partial_c2[v][SCALED_WIDTH +: SCALED_WIDTH];
  end

  logic [19:0] scaled_t1 [4];
  logic [1:0] present_t1;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      scaled_t1[v] <= scaled[v][37:18];
    end
    present_t1 <= present_c2;
  end

  // T1: G18 saturated from the top bits, and the squares in carry-save form
  logic [17:0] estimate [4];

  for (genvar v = 0; v < 4; v++) begin : g_saturate
    logic over;
    logic under;

    assign over = ~scaled_t1[v][19] & (scaled_t1[v][18] | scaled_t1[v][17]);
    assign under = scaled_t1[v][19] & ~(scaled_t1[v][18] & scaled_t1[v][17]);
    assign estimate[v] = over ? 18'h1ffff : (under ? 18'h20000 : scaled_t1[v][17:0]);
  end

  assign estimates = {estimate[3], estimate[2], estimate[1], estimate[0]};

  logic [3*SQUARE_WIDTH-1:0] square_partial [2];

  for (genvar s = 0; s < 2; s++) begin : g_square
    logic [(2*SQUARE_ROWS+1)*SQUARE_WIDTH-1:0] square_rows;
    logic [SQUARE_WIDTH-1:0] square_offset [2];

    clic_estimator_square #(
      .VALUE_WIDTH(18),
      .WIDTH(SQUARE_WIDTH)
    ) u_square_i (
      .value(estimate[2*s]),
      .rows(square_rows[0 +: SQUARE_ROWS*SQUARE_WIDTH]),
      .offset(square_offset[0])
    );

    clic_estimator_square #(
      .VALUE_WIDTH(18),
      .WIDTH(SQUARE_WIDTH)
    ) u_square_q (
      .value(estimate[2*s+1]),
      .rows(square_rows[SQUARE_ROWS*SQUARE_WIDTH +: SQUARE_ROWS*SQUARE_WIDTH]),
      .offset(square_offset[1])
    );

    assign square_rows[2*SQUARE_ROWS*SQUARE_WIDTH +: SQUARE_WIDTH] = square_offset[0] + square_offset[1];

    clic_estimator_csa #(
      .ROWS(2 * SQUARE_ROWS + 1),
      .WIDTH(SQUARE_WIDTH),
      .OUT_ROWS(3)
    ) u_csa (
      .rows(square_rows),
      .reduced(square_partial[s])
    );
  end

  // T times E, started here because it needs neither G nor S
  logic [11*ENERGY_PRODUCT_WIDTH-1:0] energy_product_rows;
  logic [2*ENERGY_PRODUCT_WIDTH-1:0] energy_product_partial;
  logic [8:0] threshold_one;
  logic [8:0] threshold_two;
  logic [8:0] threshold_minus;

  clic_estimator_booth_encode #(
    .MULTIPLIER_WIDTH(18)
  ) u_energy_encode (
    .multiplier({2'b00, threshold_start}),
    .negate(1'b0),
    .one(threshold_one),
    .two(threshold_two),
    .minus(threshold_minus)
  );

  clic_estimator_booth_rows #(
    .DIGITS(9),
    .MULTIPLICAND_WIDTH(37),
    .WIDTH(ENERGY_PRODUCT_WIDTH)
  ) u_energy_booth (
    .one(threshold_one),
    .two(threshold_two),
    .minus(threshold_minus),
    .multiplicand({1'b0, energy}),
    .rows(energy_product_rows[0 +: 10*ENERGY_PRODUCT_WIDTH]),
    .offset(energy_product_rows[10*ENERGY_PRODUCT_WIDTH +: ENERGY_PRODUCT_WIDTH])
  );

  clic_estimator_csa #(
    .ROWS(11),
    .WIDTH(ENERGY_PRODUCT_WIDTH)
  ) u_energy_csa (
    .rows(energy_product_rows),
    .reduced(energy_product_partial)
  );

  logic [3*SQUARE_WIDTH-1:0] square_partial_t2 [2];
  logic [2*ENERGY_PRODUCT_WIDTH-1:0] energy_product_partial_t2;
  logic [35:0] energy_t2;
  logic [1:0] present_t2;

  always_ff @(posedge clk) begin
    square_partial_t2 <= square_partial;
    energy_product_partial_t2 <= energy_product_partial;
    energy_t2 <= energy;
    present_t2 <= present_t1;
  end

  // T2: S per layer and T * E
  logic [35:0] power [2];

  for (genvar s = 0; s < 2; s++) begin : g_power
    assign power[s] = square_partial_t2[s][0 +: SQUARE_WIDTH]
                    + square_partial_t2[s][SQUARE_WIDTH +: SQUARE_WIDTH]
                    + square_partial_t2[s][2*SQUARE_WIDTH +: SQUARE_WIDTH];
  end

  // T * E is added in two halves, the low one here with its carry. Only its
  // low 52 bits are needed.
  logic [35:0] power_t3 [2];
  logic [26:0] energy_product_low_t3;
  logic [25:0] energy_product_high_t3 [2];
  logic [35:0] energy_t3;
  logic [1:0] present_t3;

  always_ff @(posedge clk) begin
    power_t3 <= power;
    energy_product_low_t3 <= 27'(energy_product_partial_t2[0 +: 26]) + 27'(energy_product_partial_t2[ENERGY_PRODUCT_WIDTH +: 26]);
    energy_product_high_t3[0] <= energy_product_partial_t2[26 +: 26];
    energy_product_high_t3[1] <= energy_product_partial_t2[ENERGY_PRODUCT_WIDTH+26 +: 26];
    energy_t3 <= energy_t2;
    present_t3 <= present_t2;
  end

  // T3: W over the present layers
  logic [40:0] masked_power [2];
  logic [36:0] total_power;

  assign masked_power[0] = present_t3[0] ? 41'(power_t3[0]) : '0;
  assign masked_power[1] = present_t3[1] ? 41'(power_t3[1]) : '0;
  assign total_power = 37'(masked_power[0]) + 37'(masked_power[1]);

  // E > floor(3W / 2) exactly when 2E + (W & 1) - 3W - 1 is not negative. We
  // reduce that sum to two rows here, from the two masked S, and resolve only
  // its sign in T4.
  logic [6*41-1:0] excess_rows;
  logic [2*41-1:0] excess_partial;

  assign excess_rows[0 +: 41] = 41'({energy_t3, masked_power[0][0] ^ masked_power[1][0]});
  assign excess_rows[41 +: 41] = ~masked_power[0];
  assign excess_rows[82 +: 41] = ~(masked_power[0] << 1);
  assign excess_rows[123 +: 41] = ~masked_power[1];
  assign excess_rows[164 +: 41] = ~(masked_power[1] << 1);
  assign excess_rows[205 +: 41] = 41'd3;

  clic_estimator_csa #(
    .ROWS(6),
    .WIDTH(41)
  ) u_excess_csa (
    .rows(excess_rows),
    .reduced(excess_partial)
  );

  logic [36:0] total_power_t4;
  logic [2*41-1:0] excess_partial_t4;
  logic [35:0] power_t4 [2];
  logic [1:0] nonzero_t4;
  logic [51:0] energy_product_t4;
  logic [1:0] present_t4;

  always_ff @(posedge clk) begin
    total_power_t4 <= total_power;
    excess_partial_t4 <= excess_partial;
    power_t4 <= power_t3;
    nonzero_t4[0] <= |power_t3[0];
    nonzero_t4[1] <= |power_t3[1];
    energy_product_t4[25:0] <= energy_product_low_t3[25:0];
    energy_product_t4[51:26] <= energy_product_high_t3[0] + energy_product_high_t3[1] + 26'(energy_product_low_t3[26]);
    present_t4 <= present_t3;
  end

  // T4: 3T * W - T * (W & 1) in carry-save form, the rest of each test, and
  // E > floor(3W / 2). The odd term enters the tree as its complement, with
  // its +1 in the free low bit of the Booth offset row.
  logic [13*TEST_WIDTH-1:0] power_product_rows;
  logic [2*TEST_WIDTH-1:0] power_product_partial;
  logic [TEST_WIDTH-1:0] power_product_offset;
  logic [TEST_WIDTH-1:0] odd_threshold;

  assign odd_threshold = total_power_t4[0] ? TEST_WIDTH'(threshold_test) : '0;

  clic_estimator_booth_rows #(
    .DIGITS(10),
    .MULTIPLICAND_WIDTH(38),
    .WIDTH(TEST_WIDTH)
  ) u_power_booth (
    .one(threshold_test_one),
    .two(threshold_test_two),
    .minus(threshold_test_minus),
    .multiplicand({1'b0, total_power_t4}),
    .rows(power_product_rows[0 +: 11*TEST_WIDTH]),
    .offset(power_product_offset)
  );

  assign power_product_rows[11*TEST_WIDTH +: TEST_WIDTH] = power_product_offset | TEST_WIDTH'(1);
  assign power_product_rows[12*TEST_WIDTH +: TEST_WIDTH] = ~odd_threshold;

  clic_estimator_csa #(
    .ROWS(13),
    .WIDTH(TEST_WIDTH)
  ) u_power_csa (
    .rows(power_product_rows),
    .reduced(power_product_partial)
  );

  // Both tests are "> 0", so we subtract one more and check the sign. The
  // rest of each test is 2KS - 2TE - 1, with 2K = 8192 - 512 for two present
  // layers and 8192 + 256 for one. -2TE - 1 is the complement of 2TE, and -512S
  // is the complement of 512S plus one in the free low bit of the 8192S row.
  // The rest reduces to two rows while the Booth rows settle, and each test
  // leaves T4 as two rows, so T5 only resolves a sign.
  logic both_present;
  logic [2*TEST_WIDTH-1:0] margin_partial [2];

  assign both_present = &present_t4;

  for (genvar s = 0; s < 2; s++) begin : g_margin
    logic [TEST_WIDTH-1:0] power_high;
    logic [TEST_WIDTH-1:0] power_low;
    logic [2*TEST_WIDTH-1:0] rest_partial;

    assign power_high = (TEST_WIDTH'(power_t4[s]) << 13) | TEST_WIDTH'(both_present);
    assign power_low = both_present ? ~(TEST_WIDTH'(power_t4[s]) << 9) : TEST_WIDTH'(power_t4[s]) << 8;

    clic_estimator_csa #(
      .ROWS(3),
      .WIDTH(TEST_WIDTH)
    ) u_rest_csa (
      .rows({~(TEST_WIDTH'(energy_product_t4) << 1), power_low, power_high}),
      .reduced(rest_partial)
    );

    clic_estimator_csa #(
      .ROWS(4),
      .WIDTH(TEST_WIDTH)
    ) u_margin_csa (
      .rows({rest_partial, power_product_partial}),
      .reduced(margin_partial[s])
    );
  end

  logic [40:0] excess;

  assign excess = excess_partial_t4[0 +: 41] + excess_partial_t4[41 +: 41];

  logic [2*TEST_WIDTH-1:0] margin_partial_t5 [2];
  logic residual_positive_t5;
  logic [1:0] nonzero_t5;
  logic [1:0] present_t5;

  always_ff @(posedge clk) begin
    margin_partial_t5 <= margin_partial;
    residual_positive_t5 <= ~excess[40];
    nonzero_t5 <= nonzero_t4;
    present_t5 <= present_t4;
  end

  // T5: sign of each test
  for (genvar s = 0; s < 2; s++) begin : g_pass
    logic [TEST_WIDTH-1:0] margin;

    assign margin = margin_partial_t5[s][0 +: TEST_WIDTH] + margin_partial_t5[s][TEST_WIDTH +: TEST_WIDTH];
    assign pass[s] = present_t5[s] & (residual_positive_t5 ? ~margin[TEST_WIDTH-1] : nonzero_t5[s]);
  end

endmodule
