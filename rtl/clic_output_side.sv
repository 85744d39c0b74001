// Output side of the canceller, from the tap to the cancelled lanes
module clic_output_side
  import clic_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  // sideband at the tap, A + 55
  input  logic [1:0]  tap_valid,
  input  logic [1:0]  tap_last,
  input  logic [12:0] tap_user0,
  input  logic [12:0] tap_user1,
  input  logic [10:0] tap_k,
  input  logic        tap_lane_error,
  input  logic        tap_use_slot,
  input  logic        tap_slot,
  input  logic        tap_late,
  input  logic [1:0]  tap_no_estimate,
  input  logic        tap_dmrs,
  input  logic        tap_sweep_start,
  input  logic [15:0] tap_theta,
  input  logic        tap_enable,
  // sideband and data at C0, A + 63
  input  logic [1:0]  out_valid,
  input  logic [1:0]  out_last,
  input  logic [12:0] out_user0,
  input  logic [12:0] out_user1,
  input  logic        out_lane_error,
  input  logic        out_late,
  input  logic [1:0]  out_no_estimate,
  input  logic [31:0] out_data0,
  input  logic [31:0] out_data1,
  // grid reader
  output logic        can_rq_valid,
  output logic        can_rq_slot,
  output logic [10:0] can_rq_k,
  input  logic [31:0] can_rs_entries,
  input  logic        can_rs_hit,
  input  logic [6:0]  can_rs_first,
  input  logic [6:0]  can_rs_last,
  input  logic [3:0]  can_rs_ports,
  input  logic [7:0]  can_rs_mod,
  input  logic        can_rs_nd2,
  input  logic        can_rs_dmrs,
  // anchor bus
  input  logic [1:0]  anchor_valid,
  input  logic [4:0]  anchor_antenna0,
  input  logic [4:0]  anchor_antenna1,
  input  logic [5:0]  anchor_index0,
  input  logic [5:0]  anchor_index1,
  input  logic [NUM_LAYERS*39-1:0] anchor_words0,
  input  logic [NUM_LAYERS*39-1:0] anchor_words1,
  // cancelled lanes, A + 71
  output logic        cx0_tvalid,
  output logic [31:0] cx0_tdata,
  output logic [16:0] cx0_tuser,
  output logic        cx0_tlast,
  output logic        cx1_tvalid,
  output logic [31:0] cx1_tdata,
  output logic [16:0] cx1_tuser,
  output logic        cx1_tlast,
  // status events
  output logic        event_anchor_late,
  output logic        event_no_estimate
);

  localparam int WORDS = NUM_LAYERS * 39;

  // Control
  logic                  fetch_start;
  logic [4:0]            fetch_antenna0;
  logic [4:0]            fetch_antenna1;
  logic [4:0]            fetch_bundle;
  logic                  load;
  logic                  load_dmrs;
  logic [4:0]            load_antenna0;
  logic [4:0]            load_antenna1;
  logic [4:0]            load_bundle;
  logic [1:0]            load_ready;
  logic                  fetch_ok;
  logic [4:0]            re_bundle;
  logic                  re_parity;
  logic                  beat_hold_first;
  logic                  beat_hold_last;
  logic                  beat_advance;
  logic [NUM_LAYERS-1:0] missing [2];
  logic [15:0]           phase;
  logic [1:0]            cancel;

  logic [NUM_LAYERS-1:0]    active;

  clic_output_control u_control (
    .clk(clk),
    .core_reset(core_reset),
    .tap_valid(tap_valid),
    .tap_user0(tap_user0),
    .tap_user1(tap_user1),
    .tap_k(tap_k),
    .tap_lane_error(tap_lane_error),
    .tap_use_slot(tap_use_slot),
    .tap_slot(tap_slot),
    .tap_dmrs(tap_dmrs),
    .tap_theta(tap_theta),
    .tap_enable(tap_enable),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_user0(out_user0),
    .out_user1(out_user1),
    .out_lane_error(out_lane_error),
    .out_late(out_late),
    .out_no_estimate(out_no_estimate),
    .can_rq_valid(can_rq_valid),
    .can_rq_slot(can_rq_slot),
    .can_rq_k(can_rq_k),
    .fetch_start(fetch_start),
    .fetch_antenna0(fetch_antenna0),
    .fetch_antenna1(fetch_antenna1),
    .fetch_bundle(fetch_bundle),
    .load(load),
    .load_dmrs(load_dmrs),
    .load_antenna0(load_antenna0),
    .load_antenna1(load_antenna1),
    .load_bundle(load_bundle),
    .load_ready(load_ready),
    .fetch_ok(fetch_ok),
    .re_bundle(re_bundle),
    .re_parity(re_parity),
    .beat_hold_first(beat_hold_first),
    .beat_hold_last(beat_hold_last),
    .beat_advance(beat_advance),
    .active(active),
    .missing0(missing[0]),
    .missing1(missing[1]),
    .phase(phase),
    .cancel(cancel),
    .cx0_tvalid(cx0_tvalid),
    .cx0_tuser(cx0_tuser),
    .cx0_tlast(cx0_tlast),
    .cx1_tvalid(cx1_tvalid),
    .cx1_tuser(cx1_tuser),
    .cx1_tlast(cx1_tlast),
    .event_anchor_late(event_anchor_late),
    .event_no_estimate(event_no_estimate)
  );

  // Scaled symbols, shared by both lanes
  logic                     cover_first;
  logic                     cover_second;
  logic [NUM_LAYERS*54-1:0] x;

  clic_scaled_symbols u_scaled_symbols (
    .clk(clk),
    .entries(can_rs_entries),
    .hit(can_rs_hit),
    .run_first(can_rs_first),
    .run_last(can_rs_last),
    .ports(can_rs_ports),
    .modulation(can_rs_mod),
    .nd2(can_rs_nd2),
    .dmrs(can_rs_dmrs),
    .bundle(re_bundle),
    .parity(re_parity),
    .active(active),
    .cover_first(cover_first),
    .cover_second(cover_second),
    .x(x)
  );

  // Anchor store
  logic [WORDS-1:0] pair_even [2];
  logic [WORDS-1:0] pair_odd  [2];

  clic_anchor_store u_anchor_store (
    .clk(clk),
    .core_reset(core_reset),
    .anchor_valid(anchor_valid),
    .anchor_antenna0(anchor_antenna0),
    .anchor_antenna1(anchor_antenna1),
    .anchor_index0(anchor_index0),
    .anchor_index1(anchor_index1),
    .anchor_words0(anchor_words0),
    .anchor_words1(anchor_words1),
    .fetch_start(fetch_start),
    .fetch_antenna0(fetch_antenna0),
    .fetch_antenna1(fetch_antenna1),
    .fetch_bundle(fetch_bundle),
    .load(load),
    .load_dmrs(load_dmrs),
    .load_antenna0(load_antenna0),
    .load_antenna1(load_antenna1),
    .load_bundle(load_bundle),
    .pair_even0(pair_even[0]),
    .pair_odd0(pair_odd[0]),
    .pair_even1(pair_even[1]),
    .pair_odd1(pair_odd[1]),
    .load_ready(load_ready),
    .fetch_ok(fetch_ok)
  );

  // Interpolators, one per lane and layer
  logic [NUM_LAYERS*55-1:0] h [2];

  for (genvar n = 0; n < 2; n++) begin : g_lane
    for (genvar l = 0; l < NUM_LAYERS; l++) begin : g_layer
      clic_interpolator u_interpolator (
        .clk(clk),
        .core_reset(core_reset),
        .load(load),
        .word_first(pair_even[n][39*l +: 39]),
        .word_second(pair_odd[n][39*l +: 39]),
        .hold_first(beat_hold_first),
        .hold_last(beat_hold_last),
        .advance(beat_advance),
        .cover_first(cover_first),
        .cover_second(cover_second),
        .active(active[l]),
        .h_i(h[n][55*l +: 18]),
        .h_q(h[n][55*l+18 +: 18]),
        .h_sum(h[n][55*l+36 +: 19]),
        .missing(missing[n][l])
      );
    end
  end

  // Rotation, phase at C0 and w at C4
  logic signed [15:0] rotation_cos;
  logic signed [16:0] rotation_sum;
  logic signed [16:0] rotation_difference;

  clic_output_rotation u_rotation (
    .clk(clk),
    .phase(phase),
    .rotation_cos(rotation_cos),
    .rotation_sum(rotation_sum),
    .rotation_difference(rotation_difference)
  );

  // Canceller lanes
  clic_canceller_lane u_lane0 (
    .clk(clk),
    .h(h[0]),
    .x(x),
    .y(out_data0),
    .cancel(cancel[0]),
    .rotation_cos(rotation_cos),
    .rotation_sum(rotation_sum),
    .rotation_difference(rotation_difference),
    .out_data(cx0_tdata)
  );

  clic_canceller_lane u_lane1 (
    .clk(clk),
    .h(h[1]),
    .x(x),
    .y(out_data1),
    .cancel(cancel[1]),
    .rotation_cos(rotation_cos),
    .rotation_sum(rotation_sum),
    .rotation_difference(rotation_difference),
    .out_data(cx1_tdata)
  );

endmodule
