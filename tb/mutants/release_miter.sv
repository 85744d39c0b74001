// Sequencer and delay line against a delay line with the mutated slot release
module release_miter
  import clic_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic [1:0]  in_valid,
  input  logic [1:0]  in_last,
  input  logic [31:0] in_data0,
  input  logic [31:0] in_data1,
  input  logic [12:0] in_user0,
  input  logic [12:0] in_user1,
  input  logic [1:0]  slot_ready,
  input  logic [7:0]  slot_tag0,
  input  logic [7:0]  slot_tag1,
  input  logic [1:0]  slot_dmrs
);

  // beat bus
  logic [1:0]  beat_valid;
  logic [1:0]  beat_last;
  logic [31:0] beat_data0;
  logic [31:0] beat_data1;
  logic [12:0] beat_user0;
  logic [12:0] beat_user1;
  logic [10:0] beat_k;
  logic        beat_lane_error;
  logic        beat_use_slot;
  logic        beat_slot;
  logic        beat_late;
  logic [1:0]  beat_no_estimate;
  logic        beat_dmrs;
  logic        beat_sweep_start;
  logic        beat_cfg_switch;

  clic_sequencer u_sequencer (
    .clk(clk),
    .core_reset(core_reset),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_data0(in_data0),
    .in_data1(in_data1),
    .in_user0(in_user0),
    .in_user1(in_user1),
    .sym_start(),
    .sym_tag(),
    .sym_claim(),
    .sym_claim_slot(),
    .cur_tag(),
    .cur_tag_valid(),
    .slot_ready(slot_ready),
    .slot_tag0(slot_tag0),
    .slot_tag1(slot_tag1),
    .slot_dmrs(slot_dmrs),
    .cfg_switch_early(),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat_data0(beat_data0),
    .beat_data1(beat_data1),
    .beat_user0(beat_user0),
    .beat_user1(beat_user1),
    .beat_k(beat_k),
    .beat_lane_error(beat_lane_error),
    .beat_use_slot(beat_use_slot),
    .beat_slot(beat_slot),
    .beat_late(beat_late),
    .beat_no_estimate(beat_no_estimate),
    .beat_dmrs(beat_dmrs),
    .beat_sweep_start(beat_sweep_start),
    .beat_cfg_switch(beat_cfg_switch),
    .event_lane_error(),
    .event_late_symbol()
  );

  // both delay lines
  logic [1:0]  tap_valid [2];
  logic [1:0]  tap_last [2];
  logic [12:0] tap_user0 [2];
  logic [12:0] tap_user1 [2];
  logic [10:0] tap_k [2];
  logic        tap_lane_error [2];
  logic        tap_use_slot [2];
  logic        tap_slot [2];
  logic        tap_late [2];
  logic [1:0]  tap_no_estimate [2];
  logic        tap_dmrs [2];
  logic        tap_sweep_start [2];
  logic        tap_cfg_switch_early [2];
  logic [1:0]  out_valid [2];
  logic [1:0]  out_last [2];
  logic [12:0] out_user0 [2];
  logic [12:0] out_user1 [2];
  logic        out_lane_error [2];
  logic        out_late [2];
  logic [1:0]  out_no_estimate [2];
  logic [31:0] out_data0 [2];
  logic [31:0] out_data1 [2];
  logic [1:0]  slot_release [2];

  clic_delay_line u_design (
    .clk(clk),
    .core_reset(core_reset),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat_data0(beat_data0),
    .beat_data1(beat_data1),
    .beat_user0(beat_user0),
    .beat_user1(beat_user1),
    .beat_k(beat_k),
    .beat_lane_error(beat_lane_error),
    .beat_use_slot(beat_use_slot),
    .beat_slot(beat_slot),
    .beat_late(beat_late),
    .beat_no_estimate(beat_no_estimate),
    .beat_dmrs(beat_dmrs),
    .beat_sweep_start(beat_sweep_start),
    .beat_cfg_switch(beat_cfg_switch),
    .tap_valid(tap_valid[0]),
    .tap_last(tap_last[0]),
    .tap_user0(tap_user0[0]),
    .tap_user1(tap_user1[0]),
    .tap_k(tap_k[0]),
    .tap_lane_error(tap_lane_error[0]),
    .tap_use_slot(tap_use_slot[0]),
    .tap_slot(tap_slot[0]),
    .tap_late(tap_late[0]),
    .tap_no_estimate(tap_no_estimate[0]),
    .tap_dmrs(tap_dmrs[0]),
    .tap_sweep_start(tap_sweep_start[0]),
    .tap_cfg_switch_early(tap_cfg_switch_early[0]),
    .out_valid(out_valid[0]),
    .out_last(out_last[0]),
    .out_user0(out_user0[0]),
    .out_user1(out_user1[0]),
    .out_lane_error(out_lane_error[0]),
    .out_late(out_late[0]),
    .out_no_estimate(out_no_estimate[0]),
    .out_data0(out_data0[0]),
    .out_data1(out_data1[0]),
    .slot_release(slot_release[0])
  );

  clic_delay_line_mutant u_mutant (
    .clk(clk),
    .core_reset(core_reset),
    .beat_valid(beat_valid),
    .beat_last(beat_last),
    .beat_data0(beat_data0),
    .beat_data1(beat_data1),
    .beat_user0(beat_user0),
    .beat_user1(beat_user1),
    .beat_k(beat_k),
    .beat_lane_error(beat_lane_error),
    .beat_use_slot(beat_use_slot),
    .beat_slot(beat_slot),
    .beat_late(beat_late),
    .beat_no_estimate(beat_no_estimate),
    .beat_dmrs(beat_dmrs),
    .beat_sweep_start(beat_sweep_start),
    .beat_cfg_switch(beat_cfg_switch),
    .tap_valid(tap_valid[1]),
    .tap_last(tap_last[1]),
    .tap_user0(tap_user0[1]),
    .tap_user1(tap_user1[1]),
    .tap_k(tap_k[1]),
    .tap_lane_error(tap_lane_error[1]),
    .tap_use_slot(tap_use_slot[1]),
    .tap_slot(tap_slot[1]),
    .tap_late(tap_late[1]),
    .tap_no_estimate(tap_no_estimate[1]),
    .tap_dmrs(tap_dmrs[1]),
    .tap_sweep_start(tap_sweep_start[1]),
    .tap_cfg_switch_early(tap_cfg_switch_early[1]),
    .out_valid(out_valid[1]),
    .out_last(out_last[1]),
    .out_user0(out_user0[1]),
    .out_user1(out_user1[1]),
    .out_lane_error(out_lane_error[1]),
    .out_late(out_late[1]),
    .out_no_estimate(out_no_estimate[1]),
    .out_data0(out_data0[1]),
    .out_data1(out_data1[1]),
    .slot_release(slot_release[1])
  );

  // Every output but the read data, which the register file stub ties to zero
  always_comb begin
    assert (slot_release[0] == slot_release[1]);
    assert (tap_valid[0] == tap_valid[1]);
    assert (tap_last[0] == tap_last[1]);
    assert (tap_user0[0] == tap_user0[1]);
    assert (tap_user1[0] == tap_user1[1]);
    assert (tap_k[0] == tap_k[1]);
    assert (tap_lane_error[0] == tap_lane_error[1]);
    assert (tap_use_slot[0] == tap_use_slot[1]);
    assert (tap_slot[0] == tap_slot[1]);
    assert (tap_late[0] == tap_late[1]);
    assert (tap_no_estimate[0] == tap_no_estimate[1]);
    assert (tap_dmrs[0] == tap_dmrs[1]);
    assert (tap_sweep_start[0] == tap_sweep_start[1]);
    assert (tap_cfg_switch_early[0] == tap_cfg_switch_early[1]);
    assert (out_valid[0] == out_valid[1]);
    assert (out_last[0] == out_last[1]);
    assert (out_user0[0] == out_user0[1]);
    assert (out_user1[0] == out_user1[1]);
    assert (out_lane_error[0] == out_lane_error[1]);
    assert (out_late[0] == out_late[1]);
    assert (out_no_estimate[0] == out_no_estimate[1]);
  end

`ifndef OUTPUTS_ONLY
  // Induction helpers. An idle beat carries the slot of the beat before it,
  // because the sequencer changes its slot only on a beat of lane 0, so the
  // slot at the release stage in an idle cycle is the slot that the design
  // keeps. We follow in live[i] whether the entry at stage i or an older one
  // was a valid beat since the last core reset.
  localparam int TAP_STAGE = TAP_CYCLE - BEAT_BUS_CYCLE;
  localparam int OUT_STAGE = OUT_CYCLE - BEAT_BUS_CYCLE;
  localparam int HEAD_SLOT = 41;    // beat_slot in the delay line's head_in
  localparam int TAIL_SLOT = 32;    // tap_slot in its tail_in

  logic       live [1:OUT_STAGE];
  logic       slot [1:OUT_STAGE];
  logic       reset_before = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= core_reset;
    if (core_reset) begin
      for (int i = 1; i <= OUT_STAGE; i++)
        live[i] <= 1'b0;
    end else begin
      live[1] <= (|beat_valid) || live[1];
      for (int i = 2; i <= OUT_STAGE; i++)
        live[i] <= live[i-1];
    end
  end

  always_comb begin
    for (int i = 1; i <= TAP_STAGE; i++)
      slot[i] = u_design.head_q[i][HEAD_SLOT];
    for (int i = TAP_STAGE + 1; i <= OUT_STAGE; i++)
      slot[i] = u_design.tail_q[i][TAIL_SLOT];
  end

  always_comb begin
    for (int i = 1; i <= OUT_STAGE; i++)
      if (|u_design.valid_q[i])
        assert (live[i]);
    for (int i = 1; i < OUT_STAGE; i++) begin
      if (live[i+1])
        assert (live[i]);
      if (live[i+1] && !(|u_design.valid_q[i]))
        assert (slot[i] == slot[i+1]);
    end
    if (u_design.used_q)
      assert (live[OUT_STAGE] && u_design.used_slot_q == slot[OUT_STAGE]);
    assert (u_mutant.used_slot_q == (reset_before ? 1'b0 : slot[OUT_STAGE]));
    assert (u_design.used_q == u_mutant.used_q);
    assert (u_design.release_q == u_mutant.release_q);
  end
`endif
endmodule

// Register file stub, not in the cone of the slot release
module clic_regfile (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);
  assign read_data = '0;
endmodule
