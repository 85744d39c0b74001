// G18 and the gate test of one lane and CDM group. The group's four correlator
// sums enter in C1, are scaled by 43691 in C1 and C2, and the gate flags leave
// in T5, one group per cycle at most. We never form the residual R. With W
// the sum of the present layers' S, the test K * S > T * (E - floor(3W / 2))
// is 2KS + 3T * W - T * (W & 1) - 2T * E > 0 where E exceeds floor(3W / 2),
// and plain S > 0 elsewhere, which keeps a product by T off the path behind
// the squares.
module clic_estimator_gate (
  input  logic        clk,
  // C1
  input  logic [20:0] correlator_i0,
  input  logic [20:0] correlator_q0,
  input  logic [20:0] correlator_i1,
  input  logic [20:0] correlator_q1,
  input  logic [1:0]  present,
  // T1
  output logic [71:0] estimates,     // {GQ1, GI1, GQ0, GI0}
  input  logic [35:0] energy,
  input  logic [15:0] threshold_start,
  // T4
  input  logic [15:0] threshold_test,
  input  logic [17:0] threshold_test_x3,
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
  // constant into one row.
  localparam logic [SCALED_WIDTH-1:0] SCALE_OFFSET = (SCALED_WIDTH'(1) << 17) - (SCALED_WIDTH'(43691) << 20);

  logic [20:0] correlator [4];
  logic [2*SCALED_WIDTH-1:0] scaled_partial [4];

  assign correlator[0] = correlator_i0;
  assign correlator[1] = correlator_q0;
  assign correlator[2] = correlator_i1;
  assign correlator[3] = correlator_q1;

  for (genvar v = 0; v < 4; v++) begin : g_scale
    logic [SCALED_WIDTH-1:0] biased;
    logic [10*SCALED_WIDTH-1:0] rows;

    assign biased = SCALED_WIDTH'({~correlator[v][20], correlator[v][19:0]});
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

  // C2: finish the scaling, and find the sums that G18 saturates
  logic [SCALED_WIDTH-1:0] scaled [4];
  logic [3:0] over;
  logic [3:0] under;

  for (genvar v = 0; v < 4; v++) begin : g_sum
    assign scaled[v] = scaled_partial_c2[v][0 +: SCALED_WIDTH] + scaled_partial_c2[v][SCALED_WIDTH +: SCALED_WIDTH];
    assign over[v] = ~scaled[v][37] & (scaled[v][36] | scaled[v][35]);
    assign under[v] = scaled[v][37] & ~(scaled[v][36] & scaled[v][35]);
  end

  logic [17:0] unsaturated_t1 [4];
  logic [3:0] over_t1;
  logic [3:0] under_t1;
  logic [1:0] present_t1;

  always_ff @(posedge clk) begin
    for (int v = 0; v < 4; v++) begin
      unsaturated_t1[v] <= scaled[v][35:18];
    end
    over_t1 <= over;
    under_t1 <= under;
    present_t1 <= present_c2;
  end

  // T1: G18, and the squares in carry-save form
  logic [17:0] estimate [4];

  for (genvar v = 0; v < 4; v++) begin : g_saturate
    assign estimate[v] = over_t1[v] ? 18'h1ffff : (under_t1[v] ? 18'h20000 : unsaturated_t1[v]);
  end

  assign estimates = {estimate[3], estimate[2], estimate[1], estimate[0]};

  logic [4*SQUARE_WIDTH-1:0] square_partial [2];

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
      .OUT_ROWS(4)
    ) u_csa (
      .rows(square_rows),
      .reduced(square_partial[s])
    );
  end

  // T times E, started here because it needs neither G nor S
  logic [11*ENERGY_PRODUCT_WIDTH-1:0] energy_product_rows;
  logic [2*ENERGY_PRODUCT_WIDTH-1:0] energy_product_partial;

  clic_estimator_booth #(
    .MULTIPLIER_WIDTH(18),
    .MULTIPLICAND_WIDTH(37),
    .WIDTH(ENERGY_PRODUCT_WIDTH)
  ) u_energy_booth (
    .multiplier({2'b00, threshold_start}),
    .multiplicand({1'b0, energy}),
    .negate(1'b0),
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

  logic [4*SQUARE_WIDTH-1:0] square_partial_t2 [2];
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
                    + square_partial_t2[s][2*SQUARE_WIDTH +: SQUARE_WIDTH]
                    + square_partial_t2[s][3*SQUARE_WIDTH +: SQUARE_WIDTH];
  end

  logic [35:0] power_t3 [2];
  logic [51:0] energy_product_t3;
  logic [35:0] energy_t3;
  logic [1:0] present_t3;

  always_ff @(posedge clk) begin
    power_t3 <= power;
    energy_product_t3 <= 52'(energy_product_partial_t2[0 +: ENERGY_PRODUCT_WIDTH] + energy_product_partial_t2[ENERGY_PRODUCT_WIDTH +: ENERGY_PRODUCT_WIDTH]);
    energy_t3 <= energy_t2;
    present_t3 <= present_t2;
  end

  // T3: W over the present layers, and (12 - n) * 384 * S
  logic [36:0] total_power;
  logic [47:0] weighted [2];
  logic both_present;

  assign both_present = &present_t3;
  assign total_power = (present_t3[0] ? 37'(power_t3[0]) : 37'd0)
                     + (present_t3[1] ? 37'(power_t3[1]) : 37'd0);

  // 10 * 384 = 4096 - 256 and 11 * 384 = 4096 + 128
  for (genvar s = 0; s < 2; s++) begin : g_weight
    assign weighted[s] = both_present ? (48'(power_t3[s]) << 12) - (48'(power_t3[s]) << 8)
                                      : (48'(power_t3[s]) << 12) + (48'(power_t3[s]) << 7);
  end

  logic [36:0] total_power_t4;
  logic [47:0] weighted_t4 [2];
  logic [1:0] nonzero_t4;
  logic [51:0] energy_product_t4;
  logic [35:0] energy_t4;
  logic [1:0] present_t4;

  always_ff @(posedge clk) begin
    total_power_t4 <= total_power;
    weighted_t4 <= weighted;
    nonzero_t4[0] <= |power_t3[0];
    nonzero_t4[1] <= |power_t3[1];
    energy_product_t4 <= energy_product_t3;
    energy_t4 <= energy_t3;
    present_t4 <= present_t3;
  end

  // T4: 3T * W in carry-save form, the rest of each test, and E > floor(3W / 2)
  logic [12*TEST_WIDTH-1:0] power_product_rows;
  logic [2*TEST_WIDTH-1:0] power_product_partial;

  clic_estimator_booth #(
    .MULTIPLIER_WIDTH(20),
    .MULTIPLICAND_WIDTH(38),
    .WIDTH(TEST_WIDTH)
  ) u_power_booth (
    .multiplier({2'b00, threshold_test_x3}),
    .multiplicand({1'b0, total_power_t4}),
    .negate(1'b0),
    .rows(power_product_rows[0 +: 11*TEST_WIDTH]),
    .offset(power_product_rows[11*TEST_WIDTH +: TEST_WIDTH])
  );

  clic_estimator_csa #(
    .ROWS(12),
    .WIDTH(TEST_WIDTH)
  ) u_power_csa (
    .rows(power_product_rows),
    .reduced(power_product_partial)
  );

  // Both tests are "> 0", so we subtract one more and check the sign. The
  // rest takes -2TE - 1 as the complement of 2TE.
  logic [TEST_WIDTH-1:0] rest [2];
  logic [TEST_WIDTH-1:0] odd_threshold;

  assign odd_threshold = total_power_t4[0] ? TEST_WIDTH'(threshold_test) : '0;

  for (genvar s = 0; s < 2; s++) begin : g_rest
    assign rest[s] = (TEST_WIDTH'(weighted_t4[s]) << 1)
                   + ~(TEST_WIDTH'(energy_product_t4) << 1)
                   - odd_threshold;
  end

  logic [40:0] excess;

  assign excess = 41'({energy_t4, total_power_t4[0]})
                - 41'(total_power_t4)
                - (41'(total_power_t4) << 1)
                - 41'd1;

  logic [2*TEST_WIDTH-1:0] power_product_partial_t5;
  logic [TEST_WIDTH-1:0] rest_t5 [2];
  logic residual_positive_t5;
  logic [1:0] nonzero_t5;
  logic [1:0] present_t5;

  always_ff @(posedge clk) begin
    power_product_partial_t5 <= power_product_partial;
    rest_t5 <= rest;
    residual_positive_t5 <= ~excess[40];
    nonzero_t5 <= nonzero_t4;
    present_t5 <= present_t4;
  end

  // T5: sign of each test
  for (genvar s = 0; s < 2; s++) begin : g_pass
    logic [TEST_WIDTH-1:0] margin;

    assign margin = rest_t5[s] + power_product_partial_t5[0 +: TEST_WIDTH] + power_product_partial_t5[TEST_WIDTH +: TEST_WIDTH];
    assign pass[s] = present_t5[s] & (residual_positive_t5 ? ~margin[TEST_WIDTH-1] : nonzero_t5[s]);
  end

endmodule
