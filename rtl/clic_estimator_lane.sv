// One lane's derotation, correlators, energy and gate. A beat on the bus in
// cycle B is derotated in B+2 and B+3 and accumulated in B+4 with the DMRS
// signs that the grid store returns in that cycle. The correlators are kept in
// carry-save form, so a sign passes only a few gates before its register. The
// gate pipeline takes a group's sums in B+5 after its last RE and its energy
// in B+7, before the next anchor can overwrite either, and gives the gate
// flags in B+11.
module clic_estimator_lane
  import clic_pkg::*;
#(
  localparam int GROUPS = (NUM_LAYERS + 1) / 2
) (
  input  logic        clk,
  // B
  input  logic [31:0] data,
  // B+2
  input  logic signed [15:0] rot_cos,
  input  logic signed [15:0] rot_sin,
  input  logic        unit_weight,
  // B+4
  input  logic        accumulate,
  input  logic        accumulate_group,
  input  logic        accumulate_first,
  input  logic [NUM_LAYERS-1:0] sign_i,
  input  logic [NUM_LAYERS-1:0] sign_q,
  // B+5
  input  logic        energy_group,
  input  logic        energy_first,
  // B+6
  input  logic        energy_accumulate,
  // gate pipeline, counted from the bus cycle B of the group's last RE
  input  logic        finish,              // B+5
  input  logic        finish_group,
  input  logic [1:0]  finish_present,
  input  logic        estimate_valid,      // B+7
  input  logic        estimate_group,
  input  logic [15:0] threshold_start,
  input  logic [15:0] threshold_test,      // B+10
  input  logic [9:0]  threshold_test_one,  // Booth digits of 3T
  input  logic [9:0]  threshold_test_two,
  input  logic [9:0]  threshold_test_minus,
  input  logic        pass_valid,          // B+11
  input  logic        pass_group,
  // results, layer l in slot l
  output logic [NUM_LAYERS*18-1:0] estimate_i,
  output logic [NUM_LAYERS*18-1:0] estimate_q,
  output logic [NUM_LAYERS-1:0]    gate
);

  localparam int DEROTATE_WIDTH = 34;
  localparam int ENERGY_WIDTH = 36;

  // Received sample, and its Booth digits a cycle ahead of the weight
  logic [31:0] data_b1;
  logic [31:0] data_b2;
  logic [7:0] one_i;
  logic [7:0] two_i;
  logic [7:0] minus_i;
  logic [7:0] minus_i_negated;
  logic [7:0] one_q;
  logic [7:0] two_q;
  logic [7:0] minus_q;

  clic_estimator_booth_encode #(
    .MULTIPLIER_WIDTH(16)
  ) u_encode_i (
    .multiplier(data_b1[15:0]),
    .negate(1'b0),
    .one(one_i),
    .two(two_i),
    .minus(minus_i)
  );

  // y_I's digits again for -y_I * w_s, where every nonzero digit changes sign
  assign minus_i_negated = (one_i | two_i) & ~minus_i;

  clic_estimator_booth_encode #(
    .MULTIPLIER_WIDTH(16)
  ) u_encode_q (
    .multiplier(data_b1[31:16]),
    .negate(1'b0),
    .one(one_q),
    .two(two_q),
    .minus(minus_q)
  );

  logic [7:0] one_i_b2;
  logic [7:0] two_i_b2;
  logic [7:0] minus_i_b2;
  logic [7:0] minus_i_negated_b2;
  logic [7:0] one_q_b2;
  logic [7:0] two_q_b2;
  logic [7:0] minus_q_b2;

  always_ff @(posedge clk) begin
    data_b1 <= data;
    data_b2 <= data_b1;
    one_i_b2 <= one_i;
    two_i_b2 <= two_i;
    minus_i_b2 <= minus_i;
    minus_i_negated_b2 <= minus_i_negated;
    one_q_b2 <= one_q;
    two_q_b2 <= two_q;
    minus_q_b2 <= minus_q;
  end

  // Derotation, B+2: both dot products in carry-save form
  logic [19*DEROTATE_WIDTH-1:0] real_rows;
  logic [19*DEROTATE_WIDTH-1:0] imag_rows;
  logic [DEROTATE_WIDTH-1:0] offset [4];
  logic [2*DEROTATE_WIDTH-1:0] real_reduced;
  logic [2*DEROTATE_WIDTH-1:0] imag_reduced;
  logic [2*DEROTATE_WIDTH-1:0] real_partial;
  logic [2*DEROTATE_WIDTH-1:0] imag_partial;

  // y_I * w_c + y_Q * w_s
  clic_estimator_booth_rows #(
    .DIGITS(8),
    .MULTIPLICAND_WIDTH(16),
    .WIDTH(DEROTATE_WIDTH)
  ) u_real_cos (
    .one(one_i_b2),
    .two(two_i_b2),
    .minus(minus_i_b2),
    .multiplicand(rot_cos),
    .rows(real_rows[0 +: 9*DEROTATE_WIDTH]),
    .offset(offset[0])
  );

  clic_estimator_booth_rows #(
    .DIGITS(8),
    .MULTIPLICAND_WIDTH(16),
    .WIDTH(DEROTATE_WIDTH)
  ) u_real_sin (
    .one(one_q_b2),
    .two(two_q_b2),
    .minus(minus_q_b2),
    .multiplicand(rot_sin),
    .rows(real_rows[9*DEROTATE_WIDTH +: 9*DEROTATE_WIDTH]),
    .offset(offset[1])
  );

  // y_Q * w_c - y_I * w_s
  clic_estimator_booth_rows #(
    .DIGITS(8),
    .MULTIPLICAND_WIDTH(16),
    .WIDTH(DEROTATE_WIDTH)
  ) u_imag_cos (
    .one(one_q_b2),
    .two(two_q_b2),
    .minus(minus_q_b2),
    .multiplicand(rot_cos),
    .rows(imag_rows[0 +: 9*DEROTATE_WIDTH]),
    .offset(offset[2])
  );

  clic_estimator_booth_rows #(
    .DIGITS(8),
    .MULTIPLICAND_WIDTH(16),
    .WIDTH(DEROTATE_WIDTH)
  ) u_imag_sin (
    .one(one_i_b2),
    .two(two_i_b2),
    .minus(minus_i_negated_b2),
    .multiplicand(rot_sin),
    .rows(imag_rows[9*DEROTATE_WIDTH +: 9*DEROTATE_WIDTH]),
    .offset(offset[3])
  );

  assign real_rows[18*DEROTATE_WIDTH +: DEROTATE_WIDTH] = offset[0] + offset[1];
  assign imag_rows[18*DEROTATE_WIDTH +: DEROTATE_WIDTH] = offset[2] + offset[3];

  clic_estimator_csa #(
    .ROWS(19),
    .WIDTH(DEROTATE_WIDTH)
  ) u_real_csa (
    .rows(real_rows),
    .reduced(real_reduced)
  );

  clic_estimator_csa #(
    .ROWS(19),
    .WIDTH(DEROTATE_WIDTH)
  ) u_imag_csa (
    .rows(imag_rows),
    .reduced(imag_reduced)
  );

  // The unit weight (16384, 0) makes the sums y_I << 14 and y_Q << 14. We
  // select them after the trees, so the select stays off the multiplier inputs.
  logic [DEROTATE_WIDTH-1:0] unit_real;
  logic [DEROTATE_WIDTH-1:0] unit_imag;

  assign unit_real = DEROTATE_WIDTH'($signed(data_b2[15:0])) << 14;
  assign unit_imag = DEROTATE_WIDTH'($signed(data_b2[31:16])) << 14;
  assign real_partial = unit_weight ? {{DEROTATE_WIDTH{1'b0}}, unit_real} : real_reduced;
  assign imag_partial = unit_weight ? {{DEROTATE_WIDTH{1'b0}}, unit_imag} : imag_reduced;

  logic [2*DEROTATE_WIDTH-1:0] real_partial_b3;
  logic [2*DEROTATE_WIDTH-1:0] imag_partial_b3;

  always_ff @(posedge clk) begin
    real_partial_b3 <= real_partial;
    imag_partial_b3 <= imag_partial;
  end

  // Derotation, B+3: y' = sum >> 14, which fits 17 bits
  logic [DEROTATE_WIDTH-1:0] real_sum;
  logic [DEROTATE_WIDTH-1:0] imag_sum;

  assign real_sum = real_partial_b3[0 +: DEROTATE_WIDTH] + real_partial_b3[DEROTATE_WIDTH +: DEROTATE_WIDTH];
  assign imag_sum = imag_partial_b3[0 +: DEROTATE_WIDTH] + imag_partial_b3[DEROTATE_WIDTH +: DEROTATE_WIDTH];

  logic [16:0] derotated_i_b4;
  logic [16:0] derotated_q_b4;

  always_ff @(posedge clk) begin
    derotated_i_b4 <= real_sum[30:14];
    derotated_q_b4 <= imag_sum[30:14];
  end

  // Energy, B+4: y'_I^2 + y'_Q^2 down to three rows
  logic [23*ENERGY_WIDTH-1:0] energy_rows;
  logic [3*ENERGY_WIDTH-1:0] energy_partial;
  logic [ENERGY_WIDTH-1:0] energy_offset [2];

  clic_estimator_square #(
    .VALUE_WIDTH(17),
    .WIDTH(ENERGY_WIDTH)
  ) u_square_i (
    .value(derotated_i_b4),
    .rows(energy_rows[0 +: 11*ENERGY_WIDTH]),
    .offset(energy_offset[0])
  );

  clic_estimator_square #(
    .VALUE_WIDTH(17),
    .WIDTH(ENERGY_WIDTH)
  ) u_square_q (
    .value(derotated_q_b4),
    .rows(energy_rows[11*ENERGY_WIDTH +: 11*ENERGY_WIDTH]),
    .offset(energy_offset[1])
  );

  assign energy_rows[22*ENERGY_WIDTH +: ENERGY_WIDTH] = energy_offset[0] + energy_offset[1];

  clic_estimator_csa #(
    .ROWS(23),
    .WIDTH(ENERGY_WIDTH),
    .OUT_ROWS(3)
  ) u_energy_csa (
    .rows(energy_rows),
    .reduced(energy_partial)
  );

  // B+5: the RE's energy as one value
  logic [3*ENERGY_WIDTH-1:0] energy_partial_b5;
  logic [2*ENERGY_WIDTH-1:0] energy_pair;

  always_ff @(posedge clk) begin
    energy_partial_b5 <= energy_partial;
  end

  clic_estimator_csa #(
    .ROWS(3),
    .WIDTH(ENERGY_WIDTH)
  ) u_energy_pair (
    .rows(energy_partial_b5),
    .reduced(energy_pair)
  );

  logic [ENERGY_WIDTH-1:0] energy_b6;

  always_ff @(posedge clk) begin
    energy_b6 <= energy_pair[0 +: ENERGY_WIDTH] + energy_pair[ENERGY_WIDTH +: ENERGY_WIDTH];
  end

  // Correlators, B+4. A_I gains s_I y'_I + s_Q y'_Q and A_Q gains
  // s_I y'_Q - s_Q y'_I. A negative term is added as its complement plus one,
  // and the one goes into the free low bit of a carry vector. Each sum and
  // carry pair equals the correlator modulo 2^21.
  logic [20:0] correlator_sum [GROUPS][2][2];
  logic [20:0] correlator_carry [GROUPS][2][2];
  logic [20:0] sample_b4 [2];

  assign sample_b4[0] = 21'($signed(derotated_i_b4));
  assign sample_b4[1] = 21'($signed(derotated_q_b4));

  for (genvar s = 0; s < 2; s++) begin : g_slot
    // Slot 1 has no layer in group 1 when there are three layers
    localparam int UPPER = (2 + s < NUM_LAYERS) ? 2 + s : s;

    logic first_sign;
    logic second_sign;

    assign first_sign = (GROUPS > 1 && accumulate_group) ? sign_i[UPPER] : sign_i[s];
    assign second_sign = (GROUPS > 1 && accumulate_group) ? sign_q[UPPER] : sign_q[s];

    for (genvar axis = 0; axis < 2; axis++) begin : g_axis
      logic [20:0] base_sum;
      logic [20:0] base_carry;
      logic [20:0] first_term;
      logic [20:0] second_term;
      logic [20:0] plus_carry;
      logic [20:0] minus_carry;
      logic [20:0] level_sum;
      logic [20:0] level_carry;
      logic [20:0] second_carry;
      logic [20:0] next_sum;
      logic [20:0] next_carry;
      logic first_add;
      logic second_add;

      assign first_add = first_sign;
      assign second_add = (axis == 0) ? second_sign : ~second_sign;
      assign base_sum = accumulate_first ? '0 : correlator_sum[GROUPS > 1 ? accumulate_group : 1'b0][s][axis];
      assign base_carry = accumulate_first ? '0 : correlator_carry[GROUPS > 1 ? accumulate_group : 1'b0][s][axis];
      assign first_term = sample_b4[axis];
      assign second_term = second_add ? sample_b4[1 - axis] : ~sample_b4[1 - axis];

      // First level for both signs of the first term, picked once the sign is in
      assign plus_carry = (base_sum & base_carry) | (base_sum & first_term) | (base_carry & first_term);
      assign minus_carry = (base_sum & base_carry) | (base_sum & ~first_term) | (base_carry & ~first_term);
      assign level_sum = base_sum ^ base_carry ^ first_term ^ {21{~first_add}};
      assign level_carry = first_add ? {plus_carry[19:0], 1'b0} : {minus_carry[19:0], 1'b1};

      assign second_carry = (level_sum & level_carry) | (level_sum & second_term) | (level_carry & second_term);
      assign next_sum = level_sum ^ level_carry ^ second_term;
      assign next_carry = {second_carry[19:0], !second_add};

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        if (2 * g + s < NUM_LAYERS) begin : g_layer
          always_ff @(posedge clk) begin
            if (accumulate && 1'(accumulate_group) == 1'(g)) begin
              correlator_sum[g][s][axis] <= next_sum;
              correlator_carry[g][s][axis] <= next_carry;
            end
          end
        end else begin : g_absent
          assign correlator_sum[g][s][axis] = '0;
          assign correlator_carry[g][s][axis] = '0;
        end
      end
    end
  end

  // Group energy, exact. Each lane keeps its own copy of the group selects,
  // so the selects drive one lane's muxes only; keep stops synthesis from
  // merging the copies of both lanes.
  logic energy_group_b6;
  logic energy_first_b6;

  (* keep *) always_ff @(posedge clk) begin
    energy_group_b6 <= energy_group;
    energy_first_b6 <= energy_first;
  end

  logic [ENERGY_WIDTH-1:0] energy [GROUPS];
  logic [ENERGY_WIDTH-1:0] energy_base;
  logic [ENERGY_WIDTH-1:0] energy_sum;

  assign energy_base = energy_first_b6 ? '0 : energy[GROUPS > 1 ? energy_group_b6 : 1'b0];
  assign energy_sum = energy_base + energy_b6;

  for (genvar g = 0; g < GROUPS; g++) begin : g_energy
    always_ff @(posedge clk) begin
      if (energy_accumulate && 1'(energy_group_b6) == 1'(g)) begin
        energy[g] <= energy_sum;
      end
    end
  end

  // Gate pipeline, B+5 to B+11
  logic [71:0] estimates;
  logic [1:0] pass;
  logic finish_index;
  logic estimate_index;

  assign finish_index = (GROUPS > 1) ? finish_group : 1'b0;
  assign estimate_index = (GROUPS > 1) ? estimate_group : 1'b0;

  clic_estimator_gate u_gate (
    .clk(clk),
    .correlator_sum_i0(correlator_sum[finish_index][0][0]),
    .correlator_sum_q0(correlator_sum[finish_index][0][1]),
    .correlator_sum_i1(correlator_sum[finish_index][1][0]),
    .correlator_sum_q1(correlator_sum[finish_index][1][1]),
    .correlator_carry_i0(correlator_carry[finish_index][0][0]),
    .correlator_carry_q0(correlator_carry[finish_index][0][1]),
    .correlator_carry_i1(correlator_carry[finish_index][1][0]),
    .correlator_carry_q1(correlator_carry[finish_index][1][1]),
    .present(finish_present),
    .estimates(estimates),
    .energy(energy[estimate_index]),
    .threshold_start(threshold_start),
    .threshold_test(threshold_test),
    .threshold_test_one(threshold_test_one),
    .threshold_test_two(threshold_test_two),
    .threshold_test_minus(threshold_test_minus),
    .pass(pass)
  );

  // Results per layer. The gate flags of the group that finishes in this
  // cycle bypass their register, since the anchor leaves at the same edge.
  logic [1:0] gate_held [GROUPS];

  for (genvar l = 0; l < NUM_LAYERS; l++) begin : g_result
    localparam int G = l / 2;
    localparam int S = l % 2;

    always_ff @(posedge clk) begin
      if (estimate_valid && 1'(estimate_group) == 1'(G)) begin
        estimate_i[18*l +: 18] <= estimates[36*S +: 18];
        estimate_q[18*l +: 18] <= estimates[36*S+18 +: 18];
      end
      if (pass_valid && 1'(pass_group) == 1'(G)) begin
        gate_held[G][S] <= pass[S];
      end
    end

    assign gate[l] = (pass_valid && 1'(pass_group) == 1'(G)) ? pass[S] : gate_held[G][S];
  end

endmodule
