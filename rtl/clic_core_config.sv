// Core side of the configuration and the sticky status
// A set that arrives from the ring waits as pending until the next slot
// boundary, where the input side takes it; the set then queues until that
// beat reaches the tap, where the output side takes it. Status clears act on
// arrival. We take no transfer from the ring while the ring reset is seen or
// soon after a core reset, so nothing the ring node held before its own reset
// reaches the core. The core sends its status, the input side's theta and,
// after a core reset, a request for the committed set back to the ring
// whenever that transfer is idle.
module clic_core_config
  import clic_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         ring_reset_seen,

  // slot boundary at the input (A + 1), whether the input side applies a set
  // there, and the beat of an applied set one cycle ahead of the tap (A + 54)
  input  logic         cfg_switch_early,
  output logic         cfg_applied,
  input  logic         tap_cfg_switch_early,

  // status events
  input  logic         event_lane_error,
  input  logic         event_late_symbol,
  input  logic         event_record_error,
  input  logic         event_stale_record,
  input  logic         event_anchor_late,
  input  logic         event_no_estimate,

  // sets in force
  output logic         in_enable,
  output logic [15:0]  in_theta,
  output logic [15:0]  in_threshold,
  output logic         tap_enable,
  output logic [15:0]  tap_theta,

  // transfers with the ring node
  input  logic         config_req,
  input  logic [39:0]  config_hold,
  output logic         config_ack,
  output logic         status_req,
  output logic [22:0]  status_hold,
  input  logic         status_ack
);

  // Transfer words, the same in the ring node
  localparam int CONFIG_BITS = 40;
  localparam int CONFIG_HAS_SET = 39;
  localparam int STATUS_BITS = 23;

  // After a core reset we hold back the first status request this long, to
  // cover the ring node's synchronizer at its 10 ns clock.
  localparam int STATUS_RESTART_CYCLES = 32;

  // After a core reset we take no transfer from the ring for this long, so
  // that a ring reset asserted with ours is seen before the ring node's
  // request can be taken.
  localparam int CONFIG_WAIT_CYCLES = 32;
  localparam logic [5:0] CONFIG_WAIT_START = 6'(CONFIG_WAIT_CYCLES);

  // Set from the ring
  logic [CONFIG_BITS-1:0] config_word;
  logic                   config_received;
  logic                   config_reset;
  logic                   set_received;
  logic [5:0]             clear_mask;
  logic [5:0]             config_wait_q;

  always_ff @(posedge clk) begin
    if (core_reset)
      config_wait_q <= CONFIG_WAIT_START;
    else if (config_wait_q != '0)
      config_wait_q <= config_wait_q - 6'd1;
  end

  assign config_reset = core_reset || ring_reset_seen || config_wait_q != '0;

  clic_handshake_receive #(
    .WIDTH(CONFIG_BITS)
  ) u_config_receive (
    .clk(clk),
    .reset(config_reset),
    .req(config_req),
    .data_in(config_hold),
    .ack(config_ack),
    .data_out(config_word),
    .received(config_received)
  );

  assign set_received = config_received && config_word[CONFIG_HAS_SET];
  assign clear_mask = config_received ? config_word[38:33] : 6'b0;

  // Pending set
  logic        pending_valid_q;
  logic        pending_enable_q;
  logic [15:0] pending_theta_q;
  logic [15:0] pending_threshold_q;

  always_ff @(posedge clk) begin
    if (set_received) begin
      pending_enable_q <= config_word[32];
      pending_theta_q <= config_word[31:16];
      pending_threshold_q <= config_word[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      pending_valid_q <= 1'b0;
    else if (set_received)
      pending_valid_q <= 1'b1;
    else if (cfg_applied)
      pending_valid_q <= 1'b0;
  end

  // Sets on their way to the tap
  // Two can be in flight, since the ring's handshake lets sets arrive at most
  // once in about 50 cycles and a boundary beat takes 53 to reach the tap; a
  // set that would be a third stays pending until a later boundary.
  logic        queue_full;
  logic [1:0]  queue_count_q;
  logic        queue_write_q;
  logic        queue_read_q;
  logic [16:0] queue_q [2];

  assign queue_full = queue_count_q == 2'd2;
  assign cfg_applied = cfg_switch_early && pending_valid_q && !queue_full;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_count_q <= '0;
      queue_write_q <= 1'b0;
      queue_read_q <= 1'b0;
    end else begin
      queue_count_q <= queue_count_q + {1'b0, cfg_applied} - {1'b0, tap_cfg_switch_early};
      if (cfg_applied)
        queue_write_q <= !queue_write_q;
      if (tap_cfg_switch_early)
        queue_read_q <= !queue_read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_applied)
      queue_q[queue_write_q] <= {pending_enable_q, pending_theta_q};
  end

  // Input side set
  logic        in_enable_q;
  logic [15:0] in_theta_q;
  logic [15:0] in_threshold_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_enable_q <= 1'b1;
      in_theta_q <= '0;
      in_threshold_q <= THRESHOLD_DEFAULT;
    end else if (cfg_applied) begin
      in_enable_q <= pending_enable_q;
      in_theta_q <= pending_theta_q;
      in_threshold_q <= pending_threshold_q;
    end
  end

  assign in_enable = in_enable_q;
  assign in_theta = in_theta_q;
  assign in_threshold = in_threshold_q;

  // Output side set, taken from the queue when the beat that applied it
  // reaches the tap
  logic        tap_enable_q;
  logic [15:0] tap_theta_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tap_enable_q <= 1'b1;
      tap_theta_q <= '0;
    end else if (tap_cfg_switch_early) begin
      {tap_enable_q, tap_theta_q} <= queue_q[queue_read_q];
    end
  end

  assign tap_enable = tap_enable_q;
  assign tap_theta = tap_theta_q;

  // Sticky status
  logic [5:0] events;
  logic [5:0] status_q;

  assign events = {
    event_no_estimate,
    event_anchor_late,
    event_stale_record,
    event_record_error,
    event_late_symbol,
    event_lane_error
  };

  always_ff @(posedge clk) begin
    if (core_reset)
      status_q <= '0;
    else
      status_q <= (status_q & ~clear_mask) | events;
  end

  // Committed set request
  logic need_set_q;

  always_ff @(posedge clk) begin
    if (core_reset)
      need_set_q <= 1'b1;
    else if (set_received)
      need_set_q <= 1'b0;
  end

  // Status to the ring
  logic status_accepted;
  logic status_busy;

  clic_handshake_send #(
    .WIDTH(STATUS_BITS),
    .RESTART_CYCLES(STATUS_RESTART_CYCLES)
  ) u_status_send (
    .clk(clk),
    .reset(core_reset),
    .send(1'b1),
    .data_in({need_set_q, in_theta_q, status_q}),
    .accepted(status_accepted),
    .busy(status_busy),
    .req(status_req),
    .hold(status_hold),
    .ack(status_ack)
  );

endmodule
