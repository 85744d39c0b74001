// Delay line of the received beats and their sideband
// Both lanes' data go through the register file, written every cycle and read
// back so that each beat leaves at canceller stage C0. The sideband of every
// beat shifts beside it in flops, so short sweeps keep their own fields. We tap
// it for the output side's lookahead and release a grid slot when the first
// beat that no longer uses it leaves.
module clic_delay_line
  import clic_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,

  // beat bus (A + 2)
  input  logic [1:0]   beat_valid,
  input  logic [1:0]   beat_last,
  input  logic [31:0]  beat_data0,
  input  logic [31:0]  beat_data1,
  input  logic [12:0]  beat_user0,
  input  logic [12:0]  beat_user1,
  input  logic [10:0]  beat_k,
  input  logic         beat_lane_error,
  input  logic         beat_use_slot,
  input  logic         beat_slot,
  input  logic         beat_late,
  input  logic [1:0]   beat_no_estimate,
  input  logic         beat_dmrs,
  input  logic         beat_sweep_start,
  input  logic         beat_cfg_switch,

  // lookahead tap (A + 55)
  output logic [1:0]   tap_valid,
  output logic [1:0]   tap_last,
  output logic [12:0]  tap_user0,
  output logic [12:0]  tap_user1,
  output logic [10:0]  tap_k,
  output logic         tap_lane_error,
  output logic         tap_use_slot,
  output logic         tap_slot,
  output logic         tap_late,
  output logic [1:0]   tap_no_estimate,
  output logic         tap_dmrs,
  output logic         tap_sweep_start,

  // one cycle ahead of the tap (A + 54)
  output logic         tap_cfg_switch_early,

  // canceller stage C0 (A + 63)
  output logic [1:0]   out_valid,
  output logic [1:0]   out_last,
  output logic [12:0]  out_user0,
  output logic [12:0]  out_user1,
  output logic         out_lane_error,
  output logic         out_late,
  output logic [1:0]   out_no_estimate,
  output logic [31:0]  out_data0,
  output logic [31:0]  out_data1,

  output logic [1:0]   slot_release
);

  localparam int TAP_STAGE = TAP_CYCLE - BEAT_BUS_CYCLE;
  localparam int OUT_STAGE = OUT_CYCLE - BEAT_BUS_CYCLE;
  localparam int HEAD_BITS = 48;
  localparam int TAIL_BITS = 34;

  // We write a beat one cycle after the beat bus and read it back three
  // cycles before C0 (address, macro, read register), so the read address
  // trails the write address by this many entries.
  localparam logic [5:0] READ_LAG = 6'(OUT_STAGE - 3);

  // Register file
  logic [5:0]  pointer_q;
  logic [5:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [5:0]  read_address_q;
  logic [63:0] read_data;
  logic [63:0] read_data_q;

  always_ff @(posedge clk) begin
    if (core_reset)
      pointer_q <= '0;
    else
      pointer_q <= pointer_q + 6'd1;
  end

  always_ff @(posedge clk) begin
    write_address_q <= pointer_q;
    write_data_q <= {beat_data1, beat_data0};
    read_address_q <= pointer_q - READ_LAG;
    read_data_q <= read_data;
  end

  clic_regfile u_regfile (
    .clk(clk),
    .write_enable(1'b1),
    .write_address(write_address_q),
    .write_data(write_data_q),
    .read_enable(1'b1),
    .read_address(read_address_q),
    .read_data(read_data)
  );

  assign out_data0 = read_data_q[31:0];
  assign out_data1 = read_data_q[63:32];

  // Sideband up to the tap
  logic [HEAD_BITS-1:0] head_in;
  logic [HEAD_BITS-1:0] head_q [1:TAP_STAGE];
  logic [1:0]           valid_q [1:OUT_STAGE];

  assign head_in = {
    beat_cfg_switch,
    beat_sweep_start,
    beat_dmrs,
    beat_no_estimate,
    beat_late,
    beat_slot,
    beat_use_slot,
    beat_lane_error,
    beat_k,
    beat_user1,
    beat_user0,
    beat_last
  };

  always_ff @(posedge clk) begin
    if (core_reset) begin
      for (int i = 1; i <= OUT_STAGE; i++)
        valid_q[i] <= 2'b00;
    end else begin
      valid_q[1] <= beat_valid;
      for (int i = 2; i <= OUT_STAGE; i++)
        valid_q[i] <= valid_q[i-1];
    end
  end

  always_ff @(posedge clk) begin
    head_q[1] <= head_in;
    for (int i = 2; i <= TAP_STAGE; i++)
      head_q[i] <= head_q[i-1];
  end

  assign tap_valid = valid_q[TAP_STAGE];
  assign {
    tap_sweep_start,
    tap_dmrs,
    tap_no_estimate,
    tap_late,
    tap_slot,
    tap_use_slot,
    tap_lane_error,
    tap_k,
    tap_user1,
    tap_user0,
    tap_last
  } = head_q[TAP_STAGE][HEAD_BITS-2:0];

  assign tap_cfg_switch_early = (|valid_q[TAP_STAGE-1]) && head_q[TAP_STAGE-1][HEAD_BITS-1];

  // Sideband from the tap to C0
  logic [TAIL_BITS-1:0] tail_in;
  logic [TAIL_BITS-1:0] tail_q [TAP_STAGE+1:OUT_STAGE];

  assign tail_in = {
    tap_use_slot,
    tap_slot,
    tap_no_estimate,
    tap_late,
    tap_lane_error,
    tap_user1,
    tap_user0,
    tap_last
  };

  always_ff @(posedge clk) begin
    tail_q[TAP_STAGE+1] <= tail_in;
    for (int i = TAP_STAGE + 2; i <= OUT_STAGE; i++)
      tail_q[i] <= tail_q[i-1];
  end

  assign out_valid = valid_q[OUT_STAGE];
  assign {
    out_no_estimate,
    out_late,
    out_lane_error,
    out_user1,
    out_user0,
    out_last
  } = tail_q[OUT_STAGE][TAIL_BITS-3:0];

  // Slot release
  // We decide one stage before C0 and register the pulse, so that it comes
  // with the beat that no longer uses the slot.
  logic       next_valid;
  logic       next_use_slot;
  logic       next_slot;
  logic       used_q;
  logic       used_slot_q;
  logic [1:0] release_next;
  logic [1:0] release_q;

  assign next_valid = |valid_q[OUT_STAGE-1];
  assign next_use_slot = tail_q[OUT_STAGE-1][TAIL_BITS-1];
  assign next_slot = tail_q[OUT_STAGE-1][TAIL_BITS-2];

  always_comb begin
    release_next = 2'b00;
    if (next_valid && used_q && (!next_use_slot || next_slot != used_slot_q))
      release_next[used_slot_q] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      used_q <= 1'b0;
      used_slot_q <= 1'b0;
      release_q <= 2'b00;
    end else begin
      release_q <= release_next;
      if (next_valid) begin
        used_q <= next_use_slot;
        used_slot_q <= next_slot;
      end
    end
  end

  assign slot_release = release_q;

endmodule
