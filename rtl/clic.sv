// Cross-link interference canceller, top level
module clic
  import clic_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // exchange stream
  input  logic         xch_tvalid,
  output logic         xch_tready,
  input  logic [63:0]  xch_tdata,
  input  logic         xch_tlast,

  // received lanes
  input  logic         rx0_tvalid,
  output logic         rx0_tready,
  input  logic [31:0]  rx0_tdata,
  input  logic [12:0]  rx0_tuser,
  input  logic         rx0_tlast,
  input  logic         rx1_tvalid,
  output logic         rx1_tready,
  input  logic [31:0]  rx1_tdata,
  input  logic [12:0]  rx1_tuser,
  input  logic         rx1_tlast,

  // cancelled lanes
  output logic         cx0_tvalid,
  output logic [31:0]  cx0_tdata,
  output logic [16:0]  cx0_tuser,
  output logic         cx0_tlast,
  output logic         cx1_tvalid,
  output logic [31:0]  cx1_tdata,
  output logic [16:0]  cx1_tuser,
  output logic         cx1_tlast,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic core_reset_synced;
  logic core_reset;
  logic ring_reset_synced;
  logic ring_reset;
  logic ring_reset_core_synced;
  logic ring_reset_seen;

  clic_sync u_core_reset_sync (
    .clk(clk),
    .data_in(!rst_n),
    .data_out(core_reset_synced)
  );

  clic_sync u_ring_reset_sync (
    .clk(ring_clk),
    .data_in(!ring_rst_n),
    .data_out(ring_reset_synced)
  );

  // The core also sees the ring reset, through a synchronizer of its own
  clic_sync u_ring_reset_core_sync (
    .clk(clk),
    .data_in(!ring_rst_n),
    .data_out(ring_reset_core_synced)
  );

  assign core_reset = core_reset_synced && !test_mode;
  assign ring_reset = ring_reset_synced && !test_mode;
  assign ring_reset_seen = ring_reset_core_synced && !test_mode;

  // Receive ready
  logic rx_ready_q;

  always_ff @(posedge clk) begin
    if (core_reset)
      rx_ready_q <= 1'b0;
    else
      rx_ready_q <= 1'b1;
  end

  assign rx0_tready = rx_ready_q;
  assign rx1_tready = rx_ready_q;

  // Input register (A + 1)
  logic [1:0]  accept;
  logic [1:0]  in_valid_q;
  logic [1:0]  in_last_q;
  logic [31:0] in_data0_q;
  logic [31:0] in_data1_q;
  logic [12:0] in_user0_q;
  logic [12:0] in_user1_q;

  assign accept[0] = rx0_tvalid && rx_ready_q;
  assign accept[1] = rx1_tvalid && rx_ready_q;

  always_ff @(posedge clk) begin
    if (core_reset)
      in_valid_q <= 2'b00;
    else
      in_valid_q <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept[0]) begin
      in_last_q[0] <= rx0_tlast;
      in_data0_q <= rx0_tdata;
      in_user0_q <= rx0_tuser;
    end
    if (accept[1]) begin
      in_last_q[1] <= rx1_tlast;
      in_data1_q <= rx1_tdata;
      in_user1_q <= rx1_tuser;
    end
  end

  // Sequencer and beat bus (A + 2)
  logic        sym_start;
  logic [7:0]  sym_tag;
  logic        sym_claim;
  logic        sym_claim_slot;
  logic [7:0]  cur_tag;
  logic        cur_tag_valid;
  logic [1:0]  slot_ready;
  logic [7:0]  slot_tag0;
  logic [7:0]  slot_tag1;
  logic [1:0]  slot_dmrs;
  logic [1:0]  slot_release;
  logic        cfg_switch_early;
  logic        cfg_applied;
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
  logic        event_lane_error;
  logic        event_late_symbol;

  clic_sequencer u_sequencer (
    .clk(clk),
    .core_reset(core_reset),
    .in_valid(in_valid_q),
    .in_last(in_last_q),
    .in_data0(in_data0_q),
    .in_data1(in_data1_q),
    .in_user0(in_user0_q),
    .in_user1(in_user1_q),
    .sym_start(sym_start),
    .sym_tag(sym_tag),
    .sym_claim(sym_claim),
    .sym_claim_slot(sym_claim_slot),
    .cur_tag(cur_tag),
    .cur_tag_valid(cur_tag_valid),
    .slot_ready(slot_ready),
    .slot_tag0(slot_tag0),
    .slot_tag1(slot_tag1),
    .slot_dmrs(slot_dmrs),
    .cfg_switch_early(cfg_switch_early),
    .cfg_applied(cfg_applied),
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
    .event_lane_error(event_lane_error),
    .event_late_symbol(event_late_symbol)
  );

  // Grid store
  logic        est_rq_valid;
  logic        est_rq_slot;
  logic [10:0] est_rq_k;
  logic [31:0] est_rs_entries;
  logic        est_rs_hit;
  logic [6:0]  est_rs_first;
  logic [6:0]  est_rs_last;
  logic [3:0]  est_rs_ports;
  logic [7:0]  est_rs_mod;
  logic        est_rs_nd2;
  logic        est_rs_dmrs;
  logic        can_rq_valid;
  logic        can_rq_slot;
  logic [10:0] can_rq_k;
  logic [31:0] can_rs_entries;
  logic        can_rs_hit;
  logic [6:0]  can_rs_first;
  logic [6:0]  can_rs_last;
  logic [3:0]  can_rs_ports;
  logic [7:0]  can_rs_mod;
  logic        can_rs_nd2;
  logic        can_rs_dmrs;
  logic        event_record_error;
  logic        event_stale_record;

  clic_grid_store u_grid_store (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .xch_tvalid(xch_tvalid),
    .xch_tready(xch_tready),
    .xch_tdata(xch_tdata),
    .xch_tlast(xch_tlast),
    .sym_start(sym_start),
    .sym_tag(sym_tag),
    .sym_claim(sym_claim),
    .sym_claim_slot(sym_claim_slot),
    .cur_tag(cur_tag),
    .cur_tag_valid(cur_tag_valid),
    .slot_release(slot_release),
    .slot_ready(slot_ready),
    .slot_tag0(slot_tag0),
    .slot_tag1(slot_tag1),
    .slot_dmrs(slot_dmrs),
    .est_rq_valid(est_rq_valid),
    .est_rq_slot(est_rq_slot),
    .est_rq_k(est_rq_k),
    .est_rs_entries(est_rs_entries),
    .est_rs_hit(est_rs_hit),
    .est_rs_first(est_rs_first),
    .est_rs_last(est_rs_last),
    .est_rs_ports(est_rs_ports),
    .est_rs_mod(est_rs_mod),
    .est_rs_nd2(est_rs_nd2),
    .est_rs_dmrs(est_rs_dmrs),
    .can_rq_valid(can_rq_valid),
    .can_rq_slot(can_rq_slot),
    .can_rq_k(can_rq_k),
    .can_rs_entries(can_rs_entries),
    .can_rs_hit(can_rs_hit),
    .can_rs_first(can_rs_first),
    .can_rs_last(can_rs_last),
    .can_rs_ports(can_rs_ports),
    .can_rs_mod(can_rs_mod),
    .can_rs_nd2(can_rs_nd2),
    .can_rs_dmrs(can_rs_dmrs),
    .event_record_error(event_record_error),
    .event_stale_record(event_stale_record)
  );

  // Configuration in force
  logic        in_enable;
  logic [15:0] in_theta;
  logic [15:0] in_threshold;
  logic        tap_enable;
  logic [15:0] tap_theta;

  // Estimator
  logic [1:0]                      anchor_valid;
  logic [4:0]                      anchor_antenna0;
  logic [4:0]                      anchor_antenna1;
  logic [5:0]                      anchor_index0;
  logic [5:0]                      anchor_index1;
  logic [NUM_LAYERS*39-1:0]        anchor_words0;
  logic [NUM_LAYERS*39-1:0]        anchor_words1;

  clic_estimator u_estimator (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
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
    .beat_dmrs(beat_dmrs),
    .beat_sweep_start(beat_sweep_start),
    .in_theta(in_theta),
    .in_threshold(in_threshold),
    .est_rq_valid(est_rq_valid),
    .est_rq_slot(est_rq_slot),
    .est_rq_k(est_rq_k),
    .est_rs_entries(est_rs_entries),
    .est_rs_hit(est_rs_hit),
    .est_rs_first(est_rs_first),
    .est_rs_last(est_rs_last),
    .est_rs_ports(est_rs_ports),
    .est_rs_mod(est_rs_mod),
    .est_rs_nd2(est_rs_nd2),
    .est_rs_dmrs(est_rs_dmrs),
    .anchor_valid(anchor_valid),
    .anchor_antenna0(anchor_antenna0),
    .anchor_antenna1(anchor_antenna1),
    .anchor_index0(anchor_index0),
    .anchor_index1(anchor_index1),
    .anchor_words0(anchor_words0),
    .anchor_words1(anchor_words1)
  );

  // Delay line, tap (A + 55) and C0 (A + 63)
  logic [1:0]  tap_valid;
  logic [1:0]  tap_last;
  logic [12:0] tap_user0;
  logic [12:0] tap_user1;
  logic [10:0] tap_k;
  logic        tap_lane_error;
  logic        tap_use_slot;
  logic        tap_slot;
  logic        tap_late;
  logic [1:0]  tap_no_estimate;
  logic        tap_dmrs;
  logic        tap_sweep_start;
  logic        tap_cfg_switch_early;
  logic [1:0]  out_valid;
  logic [1:0]  out_last;
  logic [12:0] out_user0;
  logic [12:0] out_user1;
  logic        out_lane_error;
  logic        out_late;
  logic [1:0]  out_no_estimate;
  logic [31:0] out_data0;
  logic [31:0] out_data1;

  clic_delay_line u_delay_line (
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
    .tap_valid(tap_valid),
    .tap_last(tap_last),
    .tap_user0(tap_user0),
    .tap_user1(tap_user1),
    .tap_k(tap_k),
    .tap_lane_error(tap_lane_error),
    .tap_use_slot(tap_use_slot),
    .tap_slot(tap_slot),
    .tap_late(tap_late),
    .tap_no_estimate(tap_no_estimate),
    .tap_dmrs(tap_dmrs),
    .tap_sweep_start(tap_sweep_start),
    .tap_cfg_switch_early(tap_cfg_switch_early),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_user0(out_user0),
    .out_user1(out_user1),
    .out_lane_error(out_lane_error),
    .out_late(out_late),
    .out_no_estimate(out_no_estimate),
    .out_data0(out_data0),
    .out_data1(out_data1),
    .slot_release(slot_release)
  );

  // Output side
  logic event_anchor_late;
  logic event_no_estimate;

  clic_output_side u_output_side (
    .clk(clk),
    .core_reset(core_reset),
    .scan_en(scan_en),
    .tap_valid(tap_valid),
    .tap_last(tap_last),
    .tap_user0(tap_user0),
    .tap_user1(tap_user1),
    .tap_k(tap_k),
    .tap_lane_error(tap_lane_error),
    .tap_use_slot(tap_use_slot),
    .tap_slot(tap_slot),
    .tap_late(tap_late),
    .tap_no_estimate(tap_no_estimate),
    .tap_dmrs(tap_dmrs),
    .tap_sweep_start(tap_sweep_start),
    .tap_theta(tap_theta),
    .tap_enable(tap_enable),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_user0(out_user0),
    .out_user1(out_user1),
    .out_lane_error(out_lane_error),
    .out_late(out_late),
    .out_no_estimate(out_no_estimate),
    .out_data0(out_data0),
    .out_data1(out_data1),
    .can_rq_valid(can_rq_valid),
    .can_rq_slot(can_rq_slot),
    .can_rq_k(can_rq_k),
    .can_rs_entries(can_rs_entries),
    .can_rs_hit(can_rs_hit),
    .can_rs_first(can_rs_first),
    .can_rs_last(can_rs_last),
    .can_rs_ports(can_rs_ports),
    .can_rs_mod(can_rs_mod),
    .can_rs_nd2(can_rs_nd2),
    .can_rs_dmrs(can_rs_dmrs),
    .anchor_valid(anchor_valid),
    .anchor_antenna0(anchor_antenna0),
    .anchor_antenna1(anchor_antenna1),
    .anchor_index0(anchor_index0),
    .anchor_index1(anchor_index1),
    .anchor_words0(anchor_words0),
    .anchor_words1(anchor_words1),
    .cx0_tvalid(cx0_tvalid),
    .cx0_tdata(cx0_tdata),
    .cx0_tuser(cx0_tuser),
    .cx0_tlast(cx0_tlast),
    .cx1_tvalid(cx1_tvalid),
    .cx1_tdata(cx1_tdata),
    .cx1_tuser(cx1_tuser),
    .cx1_tlast(cx1_tlast),
    .event_anchor_late(event_anchor_late),
    .event_no_estimate(event_no_estimate)
  );

  // Core configuration and status
  logic        config_req;
  logic [39:0] config_hold;
  logic        config_ack;
  logic        status_req;
  logic [22:0] status_hold;
  logic        status_ack;

  clic_core_config u_core_config (
    .clk(clk),
    .core_reset(core_reset),
    .ring_reset_seen(ring_reset_seen),
    .cfg_switch_early(cfg_switch_early),
    .cfg_applied(cfg_applied),
    .tap_cfg_switch_early(tap_cfg_switch_early),
    .event_lane_error(event_lane_error),
    .event_late_symbol(event_late_symbol),
    .event_record_error(event_record_error),
    .event_stale_record(event_stale_record),
    .event_anchor_late(event_anchor_late),
    .event_no_estimate(event_no_estimate),
    .in_enable(in_enable),
    .in_theta(in_theta),
    .in_threshold(in_threshold),
    .tap_enable(tap_enable),
    .tap_theta(tap_theta),
    .config_req(config_req),
    .config_hold(config_hold),
    .config_ack(config_ack),
    .status_req(status_req),
    .status_hold(status_hold),
    .status_ack(status_ack)
  );

  // Register ring node (ring_clk)
  clic_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .config_req(config_req),
    .config_hold(config_hold),
    .config_ack(config_ack),
    .status_req(status_req),
    .status_hold(status_hold),
    .status_ack(status_ack)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
