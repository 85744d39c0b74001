// Output-side control. Every beat is seen at the tap in A + 55, where we count its
// bundle and position, ask for its grid entries, start the anchor fetch of a new
// bundle and accumulate its phase. Pipelines carry these to the anchor load in
// A + 61, the interpolators in A + 62 and stage C0, where the flags of the beat
// are decided, and the sideband then follows the lanes to the output in A + 71.
module clic_output_control
  import clic_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  // tap, A + 55
  input  logic [1:0]             tap_valid,
  input  logic [12:0]            tap_user0,
  input  logic [12:0]            tap_user1,
  input  logic [10:0]            tap_k,
  input  logic                   tap_lane_error,
  input  logic                   tap_use_slot,
  input  logic                   tap_slot,
  input  logic                   tap_dmrs,
  input  logic [15:0]            tap_theta,
  input  logic                   tap_enable,
  // C0, A + 63
  input  logic [1:0]             out_valid,
  input  logic [1:0]             out_last,
  input  logic [12:0]            out_user0,
  input  logic [12:0]            out_user1,
  input  logic                   out_lane_error,
  input  logic                   out_late,
  input  logic [1:0]             out_no_estimate,
  // grid request, A + 55
  output logic                   can_rq_valid,
  output logic                   can_rq_slot,
  output logic [10:0]            can_rq_k,
  // anchor fetch, A + 55
  output logic                   fetch_start,
  output logic [4:0]             fetch_antenna0,
  output logic [4:0]             fetch_antenna1,
  output logic [4:0]             fetch_bundle,
  // anchor load, A + 61
  output logic                   load,
  output logic                   load_dmrs,
  output logic [4:0]             load_antenna0,
  output logic [4:0]             load_antenna1,
  output logic [4:0]             load_bundle,
  input  logic [1:0]             load_ready,
  input  logic                   fetch_ok,
  // RE of the grid response, A + 59
  output logic [4:0]             re_bundle,
  output logic                   re_parity,
  // interpolator beat, A + 62
  output logic                   beat_hold_first,
  output logic                   beat_hold_last,
  output logic                   beat_advance,
  // C0
  input  logic [NUM_LAYERS-1:0]  active,
  input  logic [NUM_LAYERS-1:0]  missing0,
  input  logic [NUM_LAYERS-1:0]  missing1,
  output logic [15:0]            phase,
  output logic [1:0]             cancel,
  // A + 71
  output logic                   cx0_tvalid,
  output logic [16:0]            cx0_tuser,
  output logic                   cx0_tlast,
  output logic                   cx1_tvalid,
  output logic [16:0]            cx1_tuser,
  output logic                   cx1_tlast,
  // status events
  output logic                   event_anchor_late,
  output logic                   event_no_estimate
);

  // Bundle and position at the tap
  // We count lane 0's valid beats instead of dividing k by 48, because the first
  // anchor read leaves for the SRAM registers in this same cycle.
  logic [5:0]  position_q;
  logic [4:0]  bundle_q;
  logic [15:0] phase_q;
  logic        first;
  logic        position_wrap;
  logic [5:0]  position;
  logic [4:0]  bundle;
  logic        start;
  logic [15:0] tap_phase;

  assign first = (tap_k == 11'd0);
  assign position_wrap = (position_q == 6'd47);
  assign position = (first || position_wrap) ? 6'd0 : position_q + 6'd1;
  assign start = tap_valid[0] && (position == 6'd0);
  assign tap_phase = first ? 16'd0 : phase_q + tap_theta;

  always_comb begin
    if (first) begin
      bundle = 5'd0;
    end else if (position_wrap) begin
      bundle = bundle_q + 5'd1;
    end else begin
      bundle = bundle_q;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      position_q <= 6'd0;
      bundle_q <= 5'd0;
      phase_q <= 16'd0;
    end else if (tap_valid[0]) begin
      position_q <= position;
      bundle_q <= bundle;
      phase_q <= tap_phase;
    end
  end

  // Grid request and anchor fetch
  assign can_rq_valid = tap_valid[0] && tap_use_slot;
  assign can_rq_slot = tap_slot;
  assign can_rq_k = tap_k;

  assign fetch_start = start && !tap_dmrs && tap_use_slot && !tap_lane_error;
  assign fetch_antenna0 = tap_user0[4:0];
  assign fetch_antenna1 = tap_user1[4:0];
  assign fetch_bundle = bundle;

  // Tap pipelines, stage s holds the beat that was at the tap s cycles ago
  logic [7:1]  valid_pipe;
  logic [6:1]  start_pipe;
  logic [6:1]  dmrs_pipe;
  logic [4:0]  antenna0_pipe   [1:6];
  logic [4:0]  antenna1_pipe   [1:6];
  logic [4:0]  bundle_pipe     [1:6];
  logic [4:1]  parity_pipe;
  logic [7:1]  hold_first_pipe;
  logic [7:1]  hold_last_pipe;
  logic [8:1]  use_slot_pipe;
  logic [8:1]  enable_pipe;
  logic [15:0] phase_pipe      [1:8];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      valid_pipe <= '0;
      start_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[6:1], tap_valid[0]};
      start_pipe <= {start_pipe[5:1], start};
    end

    dmrs_pipe[1] <= tap_dmrs;
    antenna0_pipe[1] <= tap_user0[4:0];
    antenna1_pipe[1] <= tap_user1[4:0];
    bundle_pipe[1] <= bundle;
    parity_pipe[1] <= tap_k[0];
    hold_first_pipe[1] <= (position < 6'd12);
    hold_last_pipe[1] <= (position >= 6'd36);
    use_slot_pipe[1] <= tap_use_slot;
    enable_pipe[1] <= tap_enable;
    phase_pipe[1] <= tap_phase;

    for (int s = 2; s <= 8; s++) begin
      if (s <= 4) begin
        parity_pipe[s] <= parity_pipe[s-1];
      end
      if (s <= 6) begin
        dmrs_pipe[s] <= dmrs_pipe[s-1];
        antenna0_pipe[s] <= antenna0_pipe[s-1];
        antenna1_pipe[s] <= antenna1_pipe[s-1];
        bundle_pipe[s] <= bundle_pipe[s-1];
      end
      if (s <= 7) begin
        hold_first_pipe[s] <= hold_first_pipe[s-1];
        hold_last_pipe[s] <= hold_last_pipe[s-1];
      end
      use_slot_pipe[s] <= use_slot_pipe[s-1];
      enable_pipe[s] <= enable_pipe[s-1];
      phase_pipe[s] <= phase_pipe[s-1];
    end
  end

  assign re_bundle = bundle_pipe[4];
  assign re_parity = parity_pipe[4];

  // Anchor load, A + 61
  logic [1:0] bundle_unavailable;
  logic       bundle_dmrs;

  assign load = start_pipe[6];
  assign load_dmrs = dmrs_pipe[6];
  assign load_antenna0 = antenna0_pipe[6];
  assign load_antenna1 = antenna1_pipe[6];
  assign load_bundle = bundle_pipe[6];

  always_ff @(posedge clk) begin
    if (load) begin
      bundle_unavailable <= load_dmrs ? ~load_ready : {2{!fetch_ok}};
      bundle_dmrs <= load_dmrs;
    end
  end

  // Interpolator beat, A + 62
  logic [1:0] unavailable_c0;

  assign beat_hold_first = hold_first_pipe[7];
  assign beat_hold_last = hold_last_pipe[7];
  assign beat_advance = valid_pipe[7] && !hold_first_pipe[7] && !hold_last_pipe[7];

  logic       dmrs_c0;
  logic       occupied_c0;

  always_ff @(posedge clk) begin
    unavailable_c0 <= bundle_unavailable;
    dmrs_c0 <= bundle_dmrs;
    occupied_c0 <= |active;
  end

  // Flags of the beat at C0
  // Estimates are judged only on on-time beats outside a lane error with
  // cancellation enabled, since the other beats leave uncancelled for their
  // own reason. An RE that no layer occupies needs no estimate.
  logic       use_slot_c0;
  logic       enable_c0;
  logic       own_checks;
  logic [1:0] missing_any;
  logic [1:0] late_anchor;
  logic [1:0] no_estimate;
  logic [1:0] bypass;

  assign use_slot_c0 = use_slot_pipe[8];
  assign enable_c0 = enable_pipe[8];
  assign phase = phase_pipe[8];
  assign own_checks = use_slot_c0 && !out_lane_error && enable_c0;
  assign missing_any = {|missing1, |missing0};
  assign late_anchor = unavailable_c0 & {2{occupied_c0 && own_checks}};
  assign no_estimate = (((out_no_estimate & {2{occupied_c0}}) | missing_any) & {2{own_checks}}) | late_anchor;
  assign bypass = {2{!enable_c0 || out_lane_error || out_late || !use_slot_c0}} | no_estimate;
  assign cancel = ~bypass;

  // A failed fetch in a later symbol drops its bundle with no_estimate, but only
  // a bundle of the DMRS symbol counts as anchor_late.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_anchor_late <= 1'b0;
    end else begin
      event_anchor_late <= dmrs_c0 && |(out_valid & late_anchor);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_no_estimate <= 1'b0;
    end else begin
      event_no_estimate <= |(out_valid & no_estimate);
    end
  end

  // Sideband to the output register, C1 to A + 71
  logic [1:0]  out_valid_pipe [1:8];
  logic [1:0]  out_last_pipe  [1:8];
  logic [16:0] user0_pipe     [1:8];
  logic [16:0] user1_pipe     [1:8];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int s = 1; s <= 8; s++) begin
        out_valid_pipe[s] <= '0;
      end
    end else begin
      out_valid_pipe[1] <= out_valid;
      for (int s = 2; s <= 8; s++) begin
        out_valid_pipe[s] <= out_valid_pipe[s-1];
      end
    end

    out_last_pipe[1] <= out_last;
    user0_pipe[1] <= {out_lane_error, no_estimate[0], out_late, bypass[0], out_user0};
    user1_pipe[1] <= {out_lane_error, no_estimate[1], out_late, bypass[1], out_user1};
    for (int s = 2; s <= 8; s++) begin
      out_last_pipe[s] <= out_last_pipe[s-1];
      user0_pipe[s] <= user0_pipe[s-1];
      user1_pipe[s] <= user1_pipe[s-1];
    end
  end

  assign cx0_tvalid = out_valid_pipe[8][0];
  assign cx0_tlast = out_last_pipe[8][0];
  assign cx0_tuser = user0_pipe[8];
  assign cx1_tvalid = out_valid_pipe[8][1];
  assign cx1_tlast = out_last_pipe[8][1];
  assign cx1_tuser = user1_pipe[8];

endmodule
