// The estimator turns the DMRS beats of both lanes into anchor words. Each
// beat fetches its grid entries and run, and each lane derotates, despreads
// and accumulates it. After the last RE of a CDM group the lane's gate
// pipeline forms G18 and the gate flags, and the anchor leaves 12 cycles after
// its last RE was on the beat bus. The datapath clock stops between DMRS
// symbols, while the phase, lane error and valid tracking see every beat.
module clic_estimator
  import clic_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  // beat bus, valid in cycle A+2
  input  logic [1:0]  beat_valid,
  input  logic [1:0]  beat_last,
  input  logic [31:0] beat_data0,
  input  logic [31:0] beat_data1,
  input  logic [12:0] beat_user0,
  input  logic [12:0] beat_user1,
  input  logic [10:0] beat_k,
  input  logic        beat_lane_error,
  input  logic        beat_use_slot,
  input  logic        beat_slot,
  input  logic        beat_dmrs,
  input  logic        beat_sweep_start,
  input  logic [15:0] in_theta,
  input  logic [15:0] in_threshold,
  // grid reader, responses exactly 4 cycles after the request
  output logic        est_rq_valid,
  output logic        est_rq_slot,
  output logic [10:0] est_rq_k,
  input  logic [31:0] est_rs_entries,
  input  logic        est_rs_hit,
  input  logic [6:0]  est_rs_first,
  input  logic [6:0]  est_rs_last,
  input  logic [3:0]  est_rs_ports,
  input  logic [7:0]  est_rs_mod,
  input  logic        est_rs_nd2,
  input  logic        est_rs_dmrs,
  // anchor bus, one set per lane
  output logic [1:0]  anchor_valid,
  output logic [4:0]  anchor_antenna0,
  output logic [4:0]  anchor_antenna1,
  output logic [5:0]  anchor_index0,
  output logic [5:0]  anchor_index1,
  output logic [NUM_LAYERS*39-1:0] anchor_words0,
  output logic [NUM_LAYERS*39-1:0] anchor_words1
);

  localparam int GROUPS = (NUM_LAYERS + 1) / 2;

  // The last datapath register that a beat on the bus in cycle B writes is
  // loaded at the end of B + 11, so the clock stays on that long after it.
  localparam int HOLD = ANCHOR_DELIVERY - BEAT_BUS_CYCLE - 1;

  logic dmrs_beat;

  assign dmrs_beat = beat_valid[0] & beat_dmrs;

  // Grid request for the beat on the bus
  assign est_rq_valid = dmrs_beat;
  assign est_rq_slot = beat_slot;
  assign est_rq_k = beat_k;

  // Datapath clock
  logic [3:0] hold_count;
  logic datapath_enable;
  logic datapath_clk;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold_count <= '0;
    end else if (dmrs_beat) begin
      hold_count <= 4'(HOLD);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  assign datapath_enable = dmrs_beat | (hold_count != '0);

  clic_clock_gate u_clock_gate (
    .clk(clk),
    .enable(datapath_enable),
    .scan_en(scan_en),
    .gated_clk(datapath_clk)
  );

  // Phase of the next beat. We feed the rotator one beat ahead, so the weight
  // of a beat is ready two cycles after the beat is on the bus. A sweep start
  // takes theta straight from the port, because in_theta switches at the
  // first beat of a slot and the precomputed sum still holds the old value.
  logic [15:0] phase_next;
  logic [15:0] phase_plus;
  logic [15:0] phase_following;

  always_comb begin
    if (!beat_valid[0]) begin
      phase_following = phase_next;
    end else if (beat_last[0]) begin
      phase_following = '0;
    end else if (beat_sweep_start) begin
      phase_following = in_theta;
    end else begin
      phase_following = phase_plus;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase_next <= '0;
    end else begin
      phase_next <= phase_following;
    end
    phase_plus <= phase_following + in_theta;
  end

  // The rotator runs on the gated clock. Its input is the next beat's phase
  // for the last HOLD cycles before the clock stops, so it still holds that
  // weight when the clock restarts. After a reset it may never have seen
  // phase 0, so subcarrier 0 takes the unit weight directly (unit_b2).
  logic signed [15:0] rot_cos;
  logic signed [15:0] rot_sin;

  clic_rotator u_rotator (
    .clk(datapath_clk),
    .phase(phase_following),
    .rot_cos(rot_cos),
    .rot_sin(rot_sin)
  );

  // Lane errors, sticky until a clean sweep start
  logic error_state;
  logic beat_bad;

  assign beat_bad = beat_lane_error | (error_state & ~beat_sweep_start);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      error_state <= 1'b0;
    end else if (beat_valid != 2'b00) begin
      error_state <= beat_bad;
    end
  end

  // Beat valid bits, B+1 to B+11
  logic [11:1] valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[10:1], dmrs_beat};
    end
  end

  // B+1: beat fields
  logic [10:0] k_b1;
  logic bad_b1;
  logic [4:0] antenna0_b1;
  logic [4:0] antenna1_b1;
  logic [15:0] threshold_b1;

  always_ff @(posedge datapath_clk) begin
    k_b1 <= beat_k;
    bad_b1 <= beat_bad;
    antenna0_b1 <= beat_user0[4:0];
    antenna1_b1 <= beat_user1[4:0];
    threshold_b1 <= in_threshold;
  end

  // B+2: position in the anchor, j = k / 24 by multiplying k / 8 by 171 / 512
  logic [15:0] anchor_product;
  logic [5:0] anchor_j;
  logic [10:0] anchor_base;
  logic [4:0] anchor_r;

  assign anchor_product = k_b1[10:3] * 8'd171;
  assign anchor_j = anchor_product[14:9];
  assign anchor_base = (11'(anchor_j) << 4) + (11'(anchor_j) << 3);
  assign anchor_r = 5'(k_b1 - anchor_base);

  logic [5:0] j_b2;
  logic first_b2;
  logic last_b2;
  logic group_b2;
  logic group_first_b2;
  logic group_last_b2;
  logic unit_b2;
  logic bad_b2;
  logic [4:0] antenna0_b2;
  logic [4:0] antenna1_b2;
  logic [15:0] threshold_b2;

  always_ff @(posedge datapath_clk) begin
    j_b2 <= anchor_j;
    first_b2 <= anchor_r == 5'd0;
    last_b2 <= anchor_r == 5'd23;
    group_b2 <= k_b1[0];
    group_first_b2 <= anchor_r < 5'd2;
    group_last_b2 <= anchor_r > 5'd21;
    unit_b2 <= k_b1 == '0;
    bad_b2 <= bad_b1;
    antenna0_b2 <= antenna0_b1;
    antenna1_b2 <= antenna1_b1;
    threshold_b2 <= threshold_b1;
  end

  // Anchor state, and its copy for delivery taken at the last RE
  logic [4:0] first_antenna0;
  logic [4:0] first_antenna1;
  logic anchor_bad;
  logic [4:0] delivery_antenna0;
  logic [4:0] delivery_antenna1;
  logic [5:0] delivery_index;
  logic delivery_bad;
  logic [15:0] group_threshold [GROUPS];
  logic [9:0] group_threshold_one [GROUPS];
  logic [9:0] group_threshold_two [GROUPS];
  logic [9:0] group_threshold_minus [GROUPS];

  always_ff @(posedge datapath_clk) begin
    if (valid[2]) begin
      if (first_b2) begin
        first_antenna0 <= antenna0_b2;
        first_antenna1 <= antenna1_b2;
        anchor_bad <= bad_b2;
      end else begin
        anchor_bad <= anchor_bad | bad_b2;
      end
      if (last_b2) begin
        delivery_antenna0 <= first_antenna0;
        delivery_antenna1 <= first_antenna1;
        delivery_index <= j_b2;
        delivery_bad <= anchor_bad | bad_b2;
      end
    end
  end

  // Each group keeps the threshold of its own last RE, and 3T as Booth
  // digits for the gate's T4 product
  logic [19:0] threshold_x3;
  logic [9:0] threshold_x3_one;
  logic [9:0] threshold_x3_two;
  logic [9:0] threshold_x3_minus;

  assign threshold_x3 = 20'(threshold_b2) + (20'(threshold_b2) << 1);

  clic_estimator_booth_encode #(
    .MULTIPLIER_WIDTH(20)
  ) u_threshold_encode (
    .multiplier(threshold_x3),
    .negate(1'b0),
    .one(threshold_x3_one),
    .two(threshold_x3_two),
    .minus(threshold_x3_minus)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_threshold
    always_ff @(posedge datapath_clk) begin
      if (valid[2] && group_last_b2 && 1'(group_b2) == 1'(g)) begin
        group_threshold[g] <= threshold_b2;
        group_threshold_one[g] <= threshold_x3_one;
        group_threshold_two[g] <= threshold_x3_two;
        group_threshold_minus[g] <= threshold_x3_minus;
      end
    end
  end

  // Position of the beat through B+11
  logic [5:0] j_b3;
  logic [5:0] j_b4;
  logic [11:3] group_pipe;
  logic [11:3] group_first_pipe;
  logic [11:3] group_last_pipe;
  logic [11:3] last_pipe;

  always_ff @(posedge datapath_clk) begin
    j_b3 <= j_b2;
    j_b4 <= j_b3;
    group_pipe <= {group_pipe[10:3], group_b2};
    group_first_pipe <= {group_first_pipe[10:3], group_first_b2};
    group_last_pipe <= {group_last_pipe[10:3], group_last_b2};
    last_pipe <= {last_pipe[10:3], last_b2};
  end

  // B+4: run check and DMRS signs from the grid response. The lanes add with
  // these signs in the cycle the response arrives, which relies on the grid
  // store driving its response from flops.
  logic [NUM_LAYERS-1:0] present_now;
  logic [NUM_LAYERS-1:0] sign_i;
  logic [NUM_LAYERS-1:0] sign_q;
  logic run_covers_anchor;

  assign run_covers_anchor = est_rs_hit
                           & (est_rs_first <= {j_b4, 1'b0})
                           & (est_rs_last >= {j_b4, 1'b1});

  for (genvar l = 0; l < NUM_LAYERS; l++) begin : g_present
    assign present_now[l] = run_covers_anchor & est_rs_ports[l] & ((l < 2) | est_rs_nd2);
    assign sign_i[l] = est_rs_entries[8*l+3];
    assign sign_q[l] = est_rs_entries[8*l+7];
  end

  logic [NUM_LAYERS-1:0] present_b5;

  always_ff @(posedge datapath_clk) begin
    present_b5 <= present_now;
  end

  // B+5: a group's last RE starts its gate pipeline
  logic finish;
  logic finish_group;
  logic [1:0] finish_present;

  assign finish = valid[5] & group_last_pipe[5];
  assign finish_group = group_pipe[5];

  always_comb begin
    finish_present = '0;
    for (int s = 0; s < 2; s++) begin
      for (int l = 0; l < NUM_LAYERS; l++) begin
        if (l % 2 == s && (l / 2 == 0 ? !finish_group : finish_group)) begin
          finish_present[s] = present_b5[l];
        end
      end
    end
  end

  logic [NUM_LAYERS-1:0] result_present;

  always_ff @(posedge datapath_clk) begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      if (finish && 1'(l / 2) == finish_group) begin
        result_present[l] <= present_b5[l];
      end
    end
  end

  // Lanes
  logic [NUM_LAYERS*18-1:0] estimate_i [2];
  logic [NUM_LAYERS*18-1:0] estimate_q [2];
  logic [NUM_LAYERS-1:0] gate [2];
  logic [31:0] lane_data [2];

  assign lane_data[0] = beat_data0;
  assign lane_data[1] = beat_data1;

  for (genvar n = 0; n < 2; n++) begin : g_lane
    clic_estimator_lane u_lane (
      .clk(datapath_clk),
      .data(lane_data[n]),
      .rot_cos(rot_cos),
      .rot_sin(rot_sin),
      .unit_weight(unit_b2),
      .accumulate(valid[4]),
      .accumulate_group(group_pipe[4]),
      .accumulate_first(group_first_pipe[4]),
      .sign_i(sign_i),
      .sign_q(sign_q),
      .energy_group(group_pipe[5]),
      .energy_first(group_first_pipe[5]),
      .energy_accumulate(valid[6]),
      .finish(finish),
      .finish_group(finish_group),
      .finish_present(finish_present),
      .estimate_valid(valid[7] & group_last_pipe[7]),
      .estimate_group(group_pipe[7]),
      .threshold_start(group_threshold[GROUPS > 1 ? group_pipe[7] : 1'b0]),
      .threshold_test(group_threshold[GROUPS > 1 ? group_pipe[10] : 1'b0]),
      .threshold_test_one(group_threshold_one[GROUPS > 1 ? group_pipe[10] : 1'b0]),
      .threshold_test_two(group_threshold_two[GROUPS > 1 ? group_pipe[10] : 1'b0]),
      .threshold_test_minus(group_threshold_minus[GROUPS > 1 ? group_pipe[10] : 1'b0]),
      .pass_valid(valid[11] & group_last_pipe[11]),
      .pass_group(group_pipe[11]),
      .estimate_i(estimate_i[n]),
      .estimate_q(estimate_q[n]),
      .gate(gate[n])
    );
  end

  // B+11: the anchor's last RE loads the anchor bus
  logic deliver;
  logic [NUM_LAYERS*39-1:0] words [2];

  assign deliver = valid[11] & last_pipe[11];

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      for (int l = 0; l < NUM_LAYERS; l++) begin
        if (result_present[l] && !delivery_bad) begin
          words[n][39*l +: 39] = {1'b0, 1'b1, gate[n][l], estimate_q[n][18*l +: 18], estimate_i[n][18*l +: 18]};
        end else begin
          words[n][39*l +: 39] = '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      anchor_valid <= 2'b00;
    end else begin
      anchor_valid <= {deliver, deliver};
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (deliver) begin
      anchor_antenna0 <= delivery_antenna0;
      anchor_antenna1 <= delivery_antenna1;
      anchor_index0 <= delivery_index;
      anchor_index1 <= delivery_index;
      anchor_words0 <= words[0];
      anchor_words1 <= words[1];
    end
  end

endmodule
