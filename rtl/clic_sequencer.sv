// Input-side control and the beat bus
// Each lane counts its own subcarriers, and any disagreement between the lanes
// or a misplaced TLAST starts a lane error that lasts until both lanes start a
// sweep together. A change of lane 0's tag starts a symbol, which claims the
// ready grid slot with its tag or is late. We also keep the estimate validity of
// the last on-time DMRS symbol, end the traffic's slot after a long pause, and
// register every decision onto the beat bus.
module clic_sequencer
  import clic_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,

  // input register (A + 1)
  input  logic [1:0]   in_valid,
  input  logic [1:0]   in_last,
  input  logic [31:0]  in_data0,
  input  logic [31:0]  in_data1,
  input  logic [12:0]  in_user0,
  input  logic [12:0]  in_user1,

  // slot control
  output logic         sym_start,
  output logic [7:0]   sym_tag,
  output logic         sym_claim,
  output logic         sym_claim_slot,
  output logic [7:0]   cur_tag,
  output logic         cur_tag_valid,
  input  logic [1:0]   slot_ready,
  input  logic [7:0]   slot_tag0,
  input  logic [7:0]   slot_tag1,
  input  logic [1:0]   slot_dmrs,

  // slot boundary, one cycle ahead of the beat bus, and whether a set was
  // applied there
  output logic         cfg_switch_early,
  input  logic         cfg_applied,

  // beat bus (A + 2)
  output logic [1:0]   beat_valid,
  output logic [1:0]   beat_last,
  output logic [31:0]  beat_data0,
  output logic [31:0]  beat_data1,
  output logic [12:0]  beat_user0,
  output logic [12:0]  beat_user1,
  output logic [10:0]  beat_k,
  output logic         beat_lane_error,
  output logic         beat_use_slot,
  output logic         beat_slot,
  output logic         beat_late,
  output logic [1:0]   beat_no_estimate,
  output logic         beat_dmrs,
  output logic         beat_sweep_start,
  output logic         beat_cfg_switch,

  // status events
  output logic         event_lane_error,
  output logic         event_late_symbol
);

  localparam logic [10:0] LAST_SUBCARRIER = 11'(SUBCARRIERS - 1);
  localparam logic [10:0] COUNT_LIMIT = '1;

  // Lane fields
  logic        any_valid;
  logic        both_valid;
  logic [7:0]  tag [2];
  logic [4:0]  antenna [2];

  assign any_valid = |in_valid;
  assign both_valid = &in_valid;
  assign tag[0] = in_user0[12:5];
  assign tag[1] = in_user1[12:5];
  assign antenna[0] = in_user0[4:0];
  assign antenna[1] = in_user1[4:0];

  // Lane counters
  // A lane that runs past its last subcarrier without TLAST stops counting at
  // the top of the counter, so it can never look like the start of a sweep.
  logic [10:0] count_q [2];
  logic [10:0] count_next [2];
  logic [1:0]  last_misplaced;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      last_misplaced[n] = in_valid[n] && (in_last[n] != (count_q[n] == LAST_SUBCARRIER));
      if (!in_valid[n])
        count_next[n] = count_q[n];
      else if (in_last[n])
        count_next[n] = '0;
      else if (count_q[n] == COUNT_LIMIT)
        count_next[n] = count_q[n];
      else
        count_next[n] = count_q[n] + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_q[0] <= '0;
      count_q[1] <= '0;
    end else begin
      count_q[0] <= count_next[0];
      count_q[1] <= count_next[1];
    end
  end

  // Lane errors
  logic lanes_differ;
  logic error_now;
  logic sweep_start;
  logic lane_error;
  logic lane_error_q;

  assign lanes_differ = (in_valid[0] != in_valid[1])
                     || (both_valid && (tag[0] != tag[1]
                                        || in_last[0] != in_last[1]
                                        || count_q[0] != count_q[1]));
  assign error_now = lanes_differ || (|last_misplaced);
  assign sweep_start = both_valid && count_q[0] == '0 && count_q[1] == '0;
  assign lane_error = error_now || (lane_error_q && !sweep_start);

  always_ff @(posedge clk) begin
    if (core_reset)
      lane_error_q <= 1'b0;
    else
      lane_error_q <= lane_error;
  end

  // Pause
  // After 2^20 - 1 cycles without a received beat, more than any gap
  // inside a slot, the next symbol is judged as the first after a core reset:
  // no current symbol for records to be stale against, no estimates, and a
  // slot boundary at its first beat. The records taken before then stay, and
  // that symbol judges them as any symbol does. A core reset sets the count to
  // its end, so no pause comes before the first beat after it.
  localparam int PAUSE_BITS = 20;
  localparam logic [PAUSE_BITS-1:0] IDLE_LIMIT = '1;
  logic [PAUSE_BITS-1:0] idle_q;
  logic                  pause;

  assign pause = !any_valid && idle_q == IDLE_LIMIT - 1'b1;

  always_ff @(posedge clk) begin
    if (core_reset)
      idle_q <= IDLE_LIMIT;
    else if (any_valid)
      idle_q <= '0;
    else if (idle_q != IDLE_LIMIT)
      idle_q <= idle_q + 1'b1;
  end

  // Symbol start and slot claim
  logic [7:0] cur_tag_q;
  logic       cur_tag_valid_q;
  logic [1:0] slot_match;
  logic       claim_dmrs;

  assign sym_tag = tag[0];
  assign sym_start = in_valid[0] && (!cur_tag_valid_q || tag[0] != cur_tag_q);
  assign slot_match[0] = slot_ready[0] && slot_tag0 == tag[0];
  assign slot_match[1] = slot_ready[1] && slot_tag1 == tag[0];
  assign sym_claim = sym_start && (|slot_match);
  assign sym_claim_slot = !slot_match[0];
  assign claim_dmrs = sym_claim && slot_dmrs[sym_claim_slot];
  assign cfg_switch_early = sym_start && (!cur_tag_valid_q || tag[0][7:4] != cur_tag_q[7:4]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cur_tag_q <= '0;
      cur_tag_valid_q <= 1'b0;
    end else if (sym_start) begin
      cur_tag_q <= tag[0];
      cur_tag_valid_q <= 1'b1;
    end else if (pause) begin
      cur_tag_valid_q <= 1'b0;
    end
  end

  assign cur_tag = cur_tag_q;
  assign cur_tag_valid = cur_tag_valid_q;

  // Symbol state
  logic use_slot_q;
  logic slot_q;
  logic dmrs_q;
  logic use_slot;
  logic slot;
  logic dmrs;

  assign use_slot = sym_start ? sym_claim : use_slot_q;
  assign slot = sym_start ? sym_claim_slot : slot_q;
  assign dmrs = sym_start ? claim_dmrs : dmrs_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      use_slot_q <= 1'b0;
      slot_q <= 1'b0;
      dmrs_q <= 1'b0;
    end else begin
      use_slot_q <= use_slot;
      slot_q <= slot;
      dmrs_q <= dmrs;
    end
  end

  // Estimate validity
  // Entering any other slot count clears the antenna bits, and so does a
  // symbol whose tag is not after the previous symbol's, as when the traffic
  // comes back to the kept slot count, and so does a pause. A slot whose DMRS
  // symbol was late thus has none, and the symbol that clears them already has
  // none.
  // A symbol that starts inside a sweep spoils that sweep.
  logic [3:0]  estimate_count_q;
  logic [31:0] estimate_bits_q;
  logic [31:0] estimate_bits_next;
  logic [31:0] swept;
  logic        sweep_bad_q;
  logic        sweep_bad;
  logic        sweep_done;
  logic        dmrs_start;
  logic [7:0]  tag_step;
  logic        tag_after;
  logic        tag_back;
  logic        slot_left;
  logic [1:0]  no_estimate;

  assign dmrs_start = sym_start && claim_dmrs;
  assign tag_step = tag[0] - cur_tag_q;
  assign tag_after = tag_step != 8'd0 && !tag_step[7];
  assign tag_back = sym_start && !tag_after;
  assign slot_left = tag_back || (sym_start && tag[0][7:4] != estimate_count_q);
  assign sweep_bad = (sweep_start ? 1'b0 : sweep_bad_q) || lane_error || (sym_start && !sweep_start);
  assign sweep_done = in_valid[0] && in_last[0] && dmrs && !sweep_bad;

  always_comb begin
    swept = '0;
    if (sweep_done) begin
      swept[antenna[0]] = 1'b1;
      swept[antenna[1]] = 1'b1;
    end
  end

  assign estimate_bits_next = ((dmrs_start || slot_left || pause) ? '0 : estimate_bits_q) | swept;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      estimate_count_q <= '0;
      estimate_bits_q <= '0;
      sweep_bad_q <= 1'b0;
    end else begin
      estimate_bits_q <= estimate_bits_next;
      if (dmrs_start)
        estimate_count_q <= tag[0][7:4];
      if (any_valid)
        sweep_bad_q <= sweep_bad;
    end
  end

  always_comb begin
    for (int n = 0; n < 2; n++)
      no_estimate[n] = in_valid[n] && !dmrs
                    && !(tag[n][7:4] == estimate_count_q && estimate_bits_q[antenna[n]] && !tag_back);
  end

  // Beat bus
  always_ff @(posedge clk) begin
    beat_data0 <= in_data0;
    beat_data1 <= in_data1;
    beat_user0 <= in_user0;
    beat_user1 <= in_user1;
    beat_k <= count_q[0];
    beat_slot <= slot;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 2'b00;
      beat_last <= 2'b00;
      beat_lane_error <= 1'b0;
      beat_use_slot <= 1'b0;
      beat_late <= 1'b0;
      beat_no_estimate <= 2'b00;
      beat_dmrs <= 1'b0;
      beat_sweep_start <= 1'b0;
      beat_cfg_switch <= 1'b0;
      event_lane_error <= 1'b0;
      event_late_symbol <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_last <= in_valid & in_last;
      beat_lane_error <= any_valid && lane_error;
      beat_use_slot <= any_valid && use_slot;
      beat_late <= any_valid && !use_slot;
      beat_no_estimate <= no_estimate;
      beat_dmrs <= any_valid && dmrs;
      beat_sweep_start <= sweep_start;
      beat_cfg_switch <= cfg_applied;
      event_lane_error <= error_now;
      event_late_symbol <= sym_start && !sym_claim;
    end
  end

endmodule
