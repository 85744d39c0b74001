// Register ring node
// A frame is a header and a data word, forwarded two ring_clk cycles after it
// arrives, and a frame whose hop count is 0 is executed here and leaves with
// 127. A run of three words shows only with its third word, so we drop its data
// word here and the next node drops the lone header. Commits and status clears
// go to the core from a holding copy, and the core's status comes back the
// same way.
module clic_ring_node
  import clic_pkg::*;
(
  input  logic         ring_clk,
  input  logic         ring_reset,

  // ring
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // transfers with the core
  output logic         config_req,
  output logic [39:0]  config_hold,
  input  logic         config_ack,
  input  logic         status_req,
  input  logic [22:0]  status_hold,
  output logic         status_ack
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_THETA = 8'h02;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h05;
  localparam logic [7:0] ADDRESS_COMMIT_STATUS = 8'h06;
  localparam logic [7:0] ADDRESS_ACTIVE_THETA = 8'h07;

  localparam logic [6:0] HOPS_DONE = 7'd127;
  localparam logic [15:0] CONTROL_DEFAULT = 16'h0001;

  // Transfer words, the same in the core
  localparam int CONFIG_BITS = 40;
  localparam int STATUS_BITS = 23;
  localparam int STATUS_NEEDS_SET = 22;

  // Input words
  // The data word's valid is also taken straight from the pin, so that a
  // one-word run is known before its header would leave. These registers have
  // no reset, because a frame that spans the end of a reset must still be seen
  // in order to be dropped.
  logic        in_valid_q;
  logic [15:0] in_data_q;

  always_ff @(posedge ring_clk) begin
    in_valid_q <= ring_in_valid;
    in_data_q <= ring_in_data;
  end

  // Framing
  // A node in reset sits in FRAME_SKIP, so a frame that starts during reset
  // is dropped up to the next idle cycle.
  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_DATA,
    FRAME_SKIP
  } frame_state_t;

  frame_state_t frame_q;
  frame_state_t frame_next;
  logic         take_header;
  logic         take_data;

  assign take_header = frame_q == FRAME_IDLE && in_valid_q && ring_in_valid;
  assign take_data = frame_q == FRAME_DATA && !ring_in_valid;

  always_comb begin
    frame_next = frame_q;
    case (frame_q)
      FRAME_IDLE:
        if (take_header)
          frame_next = FRAME_DATA;
      FRAME_DATA:
        frame_next = ring_in_valid ? FRAME_SKIP : FRAME_IDLE;
      default:
        if (!in_valid_q)
          frame_next = FRAME_IDLE;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      frame_q <= FRAME_SKIP;
    else
      frame_q <= frame_next;
  end

  // Header
  logic [6:0] hops;
  logic [6:0] hops_out;
  logic       execute_q;
  logic       write_q;
  logic [7:0] address_q;

  assign hops = in_data_q[14:8];
  assign hops_out = (hops == 7'd0 || hops == HOPS_DONE) ? HOPS_DONE : hops - 7'd1;

  always_ff @(posedge ring_clk) begin
    if (take_header) begin
      execute_q <= hops == 7'd0;
      write_q <= in_data_q[15];
      address_q <= in_data_q[7:0];
    end
  end

  // Register writes
  logic write_strobe;
  logic write_commit;
  logic [5:0] write_clear;

  assign write_strobe = take_data && execute_q && write_q;
  assign write_commit = write_strobe && address_q == ADDRESS_COMMIT;
  assign write_clear = (write_strobe && address_q == ADDRESS_STATUS) ? in_data_q[5:0] : 6'b0;

  // Shadow and committed sets
  logic [15:0] control_q;
  logic [15:0] theta_q;
  logic [15:0] threshold_q;
  logic        committed_enable_q;
  logic [15:0] committed_theta_q;
  logic [15:0] committed_threshold_q;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      control_q <= CONTROL_DEFAULT;
      theta_q <= '0;
      threshold_q <= THRESHOLD_DEFAULT;
    end else if (write_strobe) begin
      if (address_q == ADDRESS_CONTROL)
        control_q <= in_data_q;
      if (address_q == ADDRESS_THETA)
        theta_q <= in_data_q;
      if (address_q == ADDRESS_THRESHOLD)
        threshold_q <= in_data_q;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      committed_enable_q <= CONTROL_DEFAULT[0];
      committed_theta_q <= '0;
      committed_threshold_q <= THRESHOLD_DEFAULT;
    end else if (write_commit) begin
      committed_enable_q <= control_q[0];
      committed_theta_q <= theta_q;
      committed_threshold_q <= threshold_q;
    end
  end

  // Status from the core
  logic [STATUS_BITS-1:0] status_word;
  logic                   status_received;
  logic [5:0]             status_copy_q;
  logic [15:0]            active_theta_q;

  clic_handshake_receive #(
    .WIDTH(STATUS_BITS)
  ) u_status_receive (
    .clk(ring_clk),
    .reset(ring_reset),
    .req(status_req),
    .data_in(status_hold),
    .ack(status_ack),
    .data_out(status_word),
    .received(status_received)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_copy_q <= '0;
      active_theta_q <= '0;
    end else if (status_received) begin
      status_copy_q <= status_word[5:0];
      active_theta_q <= status_word[21:6];
    end
  end

  // Transfers to the core
  // A ring reset leaves the commit pending, so the defaults reach the core as
  // an ordinary update.
  logic       commit_pending_q;
  logic [5:0] clear_pending_q;
  logic       config_send;
  logic       config_accepted;
  logic       config_busy;
  logic       commit_open;

  // A request cut by a ring reset reaches the core's synchronizer within a few
  // core cycles, far inside the reset, so a short hold-off is enough here.
  localparam int CONFIG_RESTART_CYCLES = 2;

  assign config_send = commit_pending_q || clear_pending_q != '0;

  clic_handshake_send #(
    .WIDTH(CONFIG_BITS),
    .RESTART_CYCLES(CONFIG_RESTART_CYCLES)
  ) u_config_send (
    .clk(ring_clk),
    .reset(ring_reset),
    .send(config_send),
    .data_in({commit_pending_q, clear_pending_q, committed_enable_q, committed_theta_q, committed_threshold_q}),
    .accepted(config_accepted),
    .busy(config_busy),
    .req(config_req),
    .hold(config_hold),
    .ack(config_ack)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      commit_pending_q <= 1'b1;
      clear_pending_q <= '0;
    end else begin
      commit_pending_q <= (commit_pending_q && !config_accepted)
                       || write_commit
                       || (status_received && status_word[STATUS_NEEDS_SET]);
      clear_pending_q <= (config_accepted ? 6'b0 : clear_pending_q) | write_clear;
    end
  end

  assign commit_open = config_busy || config_send;

  // Register reads
  logic [15:0] read_data;

  always_comb begin
    case (address_q)
      ADDRESS_ID:            read_data = ID_VALUE;
      ADDRESS_CONTROL:       read_data = control_q;
      ADDRESS_THETA:         read_data = theta_q;
      ADDRESS_THRESHOLD:     read_data = threshold_q;
      ADDRESS_STATUS:        read_data = {10'b0, status_copy_q};
      ADDRESS_COMMIT_STATUS: read_data = {15'b0, commit_open};
      ADDRESS_ACTIVE_THETA:  read_data = active_theta_q;
      default:               read_data = '0;
    endcase
  end

  // Forwarding
  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= take_header || take_data;
  end

  always_ff @(posedge ring_clk) begin
    if (take_header)
      ring_out_data <= {in_data_q[15], hops_out, in_data_q[7:0]};
    else if (take_data)
      ring_out_data <= (execute_q && !write_q) ? read_data : in_data_q;
  end

endmodule
