// Grid regenerator.
// A walker steps through the 1,536 subcarriers of a record, one per cycle,
// and works out for each layer whether the RE holds data, DMRS or nothing.
// The next stage takes the RE's coded bits from a two-beat bit buffer and its
// Gold bits from clic_gold, the stage after maps them to entry codes, and the
// last one packs four subcarriers into a grid word for the write queue. The
// whole pipeline holds while bits, Gold bits or queue space are missing.
module clic_grid_regen
  import clic_pkg::*;
(
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         core_reset,

  // record control
  input  logic         start,
  input  logic         record_abort,
  input  logic         record_slot,
  input  logic         record_dmrs,
  input  logic [8:0]   record_start_crb,
  input  logic [4:0]   record_runs,
  input  logic [15:0]  record_coded_beats,
  output logic         busy,
  output logic         finish,
  output logic         finish_ok,

  // coded-bit beats
  input  logic         feed_valid,
  input  logic [63:0]  feed_data,
  output logic         feed_ready,

  // run list
  output logic [3:0]   run_index,
  input  logic [26:0]  run_entry,
  input  logic [30:0]  run_c_init,

  // grid words
  output logic         word_push,
  output logic         word_slot,
  output logic [8:0]   word_index,
  output logic [127:0] word_data,
  input  logic         word_block
);

  localparam logic [10:0] LAST_SUBCARRIER = 11'(SUBCARRIERS - 1);
  // Gold steps left after the load, in units of 12: (1600 - 16) / 12
  localparam logic [9:0] GOLD_SKIP_BASE = 10'd132;

  typedef enum logic [2:0] {
    REGEN_IDLE,
    REGEN_FETCH_FIRST,
    REGEN_FETCH_SECOND,
    REGEN_WALK,
    REGEN_DRAIN
  } regen_state_t;

  typedef enum logic [1:0] {
    ENTRY_ZERO,
    ENTRY_DATA,
    ENTRY_DMRS
  } entry_kind_t;

  // unnormalized QAM level code, axis bits {b6, b4, b2, b0} or {b7, b5, b3, b1}
  function automatic logic [3:0] level_code(input logic [3:0] axis, input logic [1:0] modulation);
    logic signed [5:0] inner;
    logic signed [5:0] middle;
    logic signed [5:0] outer;
    logic signed [5:0] magnitude;
    logic signed [5:0] level;
    inner = axis[3] ? 6'sd3 : 6'sd1;
    middle = axis[2] ? 6'sd4 + inner : 6'sd4 - inner;
    outer = axis[1] ? 6'sd8 + middle : 6'sd8 - middle;
    case (modulation)
      2'd0: magnitude = 6'sd1;
      2'd1: magnitude = axis[1] ? 6'sd3 : 6'sd1;
      2'd2: magnitude = axis[1] ? 6'sd4 + (axis[2] ? 6'sd3 : 6'sd1) : 6'sd4 - (axis[2] ? 6'sd3 : 6'sd1);
      default: magnitude = outer;
    endcase
    level = axis[0] ? -magnitude : magnitude;
    return 4'((level + 6'sd15) >>> 1);
  endfunction

  regen_state_t state_q;
  logic         running;
  logic         advance;
  logic         shortfall;
  logic         last_push;

  assign running = state_q == REGEN_WALK || state_q == REGEN_DRAIN;
  assign busy = state_q != REGEN_IDLE;

  // walker position and runs
  logic [10:0] k_q;
  logic [6:0]  prb_q;
  logic [3:0]  sub_q;
  logic [4:0]  run_q;
  logic [4:0]  fetch_q;
  logic [26:0] current_q;
  logic [30:0] current_c_init_q;
  logic [26:0] next_q;
  logic [30:0] next_c_init_q;
  logic        gold_first_q;

  logic [6:0]  current_first;
  logic [6:0]  current_last;
  logic [3:0]  current_ports;
  logic [7:0]  current_mod;
  logic        current_nd2;
  logic        current_valid;

  assign current_first = current_q[6:0];
  assign current_last = current_q[13:7];
  assign current_ports = current_q[17:14];
  assign current_mod = current_q[25:18];
  assign current_nd2 = current_q[26];
  assign current_valid = run_q < record_runs;

  assign run_index = fetch_q[3:0];

  // RE classification
  logic        walk_valid;
  logic        walk_in_run;
  logic        walk_last_of_prb;
  logic        walk_last_of_run;
  entry_kind_t walk_kind [4];
  logic [2:0]  walk_units [4];
  logic [3:0]  walk_offset [4];
  logic [4:0]  walk_total;

  assign walk_valid = state_q == REGEN_WALK;
  assign walk_in_run = current_valid && prb_q >= current_first;
  assign walk_last_of_prb = sub_q == 4'd11;
  assign walk_last_of_run = walk_in_run && walk_last_of_prb && prb_q == current_last;

  // With one CDM group without data, ports 1002 and 1003 have no DMRS and
  // carry data on every RE of their run.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic own_group;
      logic has_dmrs;
      own_group = k_q[0] == 1'(l >> 1);
      has_dmrs = (l < 2) || current_nd2;
      if (l >= NUM_LAYERS || !walk_in_run || !current_ports[l]) begin
        walk_kind[l] = ENTRY_ZERO;
      end else if (!record_dmrs) begin
        walk_kind[l] = ENTRY_DATA;
      end else if (has_dmrs && own_group) begin
        walk_kind[l] = ENTRY_DMRS;
      end else if (current_nd2) begin
        walk_kind[l] = ENTRY_ZERO;
      end else begin
        walk_kind[l] = ENTRY_DATA;
      end
      walk_units[l] = walk_kind[l] == ENTRY_DATA ? 3'(current_mod[2*l +: 2]) + 3'd1 : 3'd0;
    end
    walk_offset[0] = 4'd0;
    for (int l = 1; l < 4; l++) begin
      walk_offset[l] = walk_offset[l-1] + 4'(walk_units[l-1]);
    end
    walk_total = 5'(walk_offset[3]) + 5'(walk_units[3]);
  end

  // bit buffer, counted in bits, read in pairs
  logic [63:0] half_q [2];
  logic        write_half_q;
  logic [5:0]  read_pair_q;
  logic [7:0]  count_q;
  logic [15:0] remaining_q;
  logic        walk_done_q;
  logic        feed_ready_q;
  logic        feed_write;
  logic [5:0]  consume_pairs;
  logic [7:0]  count_next;
  logic [15:0] remaining_next;
  logic [159:0] buffer_wrapped;
  logic [31:0] window;

  // The ready register counts this cycle's write and consumption, so a beat
  // may follow whenever the bits left after this cycle fit in one half.
  assign feed_ready = feed_ready_q;
  assign feed_write = feed_valid && feed_ready_q;
  assign buffer_wrapped = {half_q[0][31:0], half_q[1], half_q[0]};
  assign window = buffer_wrapped[{1'b0, read_pair_q, 1'b0} +: 32];

  // consume stage
  logic        b_valid_q;
  logic [10:0] b_k_q;
  logic [3:0]  b_sub_q;
  entry_kind_t b_kind_q [4];
  logic [7:0]  b_mod_q;
  logic [3:0]  b_offset_q [4];
  logic [4:0]  b_total_q;
  logic        b_in_run_q;
  logic        b_last_of_prb_q;
  logic        b_last_of_run_q;
  logic        b_bits_ok;
  logic        b_needs_gold;
  logic        b_go;

  logic        gold_ready;
  logic [11:0] gold_bits;
  logic        gold_load;
  logic        gold_advance;
  logic [9:0]  gold_skip;

  assign b_bits_ok = count_q >= {2'd0, b_total_q, 1'b0};
  assign b_needs_gold = record_dmrs && b_in_run_q;
  assign b_go = b_bits_ok && (!b_needs_gold || gold_ready);
  assign shortfall = running && b_valid_q && !b_bits_ok && remaining_q == 16'd0;

  // map stage
  logic        c_valid_q;
  logic [10:0] c_k_q;
  logic [3:0]  c_sub_q;
  entry_kind_t c_kind_q [4];
  logic [7:0]  c_mod_q;
  logic [3:0]  c_offset_q [4];
  logic [31:0] c_window_q;
  logic [11:0] c_gold_q;
  logic [31:0] c_entries;

  // pack stage
  logic        d_valid_q;
  logic [10:0] d_k_q;
  logic [31:0] d_entries_q;
  logic [95:0] word_q;

  assign advance = running
                   && (!b_valid_q || b_go)
                   && !(d_valid_q && d_k_q[1:0] == 2'd3 && word_block);
  assign consume_pairs = (advance && b_valid_q) ? {1'b0, b_total_q} : 6'd0;
  assign count_next = count_q - {1'b0, consume_pairs, 1'b0} + (feed_write ? 8'd64 : 8'd0);
  assign remaining_next = feed_write ? remaining_q - 16'd1 : remaining_q;
  assign last_push = advance && d_valid_q && d_k_q == LAST_SUBCARRIER;

  // control
  always_ff @(posedge clk) begin
    if (core_reset || record_abort) begin
      state_q <= REGEN_IDLE;
      b_valid_q <= 1'b0;
      c_valid_q <= 1'b0;
      d_valid_q <= 1'b0;
      gold_first_q <= 1'b0;
      walk_done_q <= 1'b0;
      feed_ready_q <= 1'b0;
      k_q <= '0;
      prb_q <= '0;
      sub_q <= '0;
      run_q <= '0;
      fetch_q <= '0;
      write_half_q <= 1'b0;
      read_pair_q <= '0;
      count_q <= '0;
      remaining_q <= '0;
      finish <= 1'b0;
      finish_ok <= 1'b0;
    end else begin
      finish <= 1'b0;
      finish_ok <= 1'b0;
      gold_first_q <= 1'b0;

      case (state_q)
        REGEN_IDLE: begin
          if (start) begin
            state_q <= REGEN_FETCH_FIRST;
            k_q <= '0;
            prb_q <= '0;
            sub_q <= '0;
            run_q <= '0;
            fetch_q <= '0;
            write_half_q <= 1'b0;
            read_pair_q <= '0;
            count_q <= '0;
            remaining_q <= record_coded_beats;
            walk_done_q <= 1'b0;
            feed_ready_q <= record_coded_beats != 16'd0;
          end
        end
        REGEN_FETCH_FIRST: begin
          state_q <= REGEN_FETCH_SECOND;
          fetch_q <= 5'd1;
        end
        REGEN_FETCH_SECOND: begin
          state_q <= REGEN_WALK;
          fetch_q <= 5'd2;
          gold_first_q <= 1'b1;
        end
        REGEN_WALK: begin
          if (advance) begin
            k_q <= k_q + 11'd1;
            if (walk_last_of_prb) begin
              sub_q <= '0;
              prb_q <= prb_q + 7'd1;
            end else begin
              sub_q <= sub_q + 4'd1;
            end
            if (walk_last_of_run) begin
              run_q <= run_q + 5'd1;
              fetch_q <= fetch_q + 5'd1;
            end
            if (k_q == LAST_SUBCARRIER) begin
              state_q <= REGEN_DRAIN;
            end
          end
        end
        REGEN_DRAIN: begin
          if (last_push) begin
            state_q <= REGEN_IDLE;
            finish <= 1'b1;
            finish_ok <= remaining_q == 16'd0 && count_q < 8'd64;
          end
        end
        default: begin
          state_q <= REGEN_IDLE;
        end
      endcase

      // A record that runs out of beats before the grid is complete ends here.
      if (shortfall) begin
        state_q <= REGEN_IDLE;
        finish <= 1'b1;
        finish_ok <= 1'b0;
      end

      if (advance) begin
        b_valid_q <= walk_valid;
        c_valid_q <= b_valid_q;
        d_valid_q <= c_valid_q;
      end
      if (shortfall) begin
        b_valid_q <= 1'b0;
        c_valid_q <= 1'b0;
        d_valid_q <= 1'b0;
      end

      if (advance && b_valid_q && b_k_q == LAST_SUBCARRIER) begin
        walk_done_q <= 1'b1;
      end

      if (state_q != REGEN_IDLE) begin
        feed_ready_q <= !walk_done_q && count_next <= 8'd64 && remaining_next != 16'd0;
        count_q <= count_next;
        remaining_q <= remaining_next;
        read_pair_q <= read_pair_q + consume_pairs;
        if (feed_write) begin
          write_half_q <= !write_half_q;
        end
      end
    end
  end

  // run fields
  always_ff @(posedge gated_clk) begin
    if (state_q == REGEN_FETCH_FIRST) begin
      next_q <= run_entry;
      next_c_init_q <= run_c_init;
    end else if (state_q == REGEN_FETCH_SECOND || (walk_valid && advance && walk_last_of_run)) begin
      current_q <= next_q;
      current_c_init_q <= next_c_init_q;
      next_q <= run_entry;
      next_c_init_q <= run_c_init;
    end
  end

  // bit buffer
  always_ff @(posedge gated_clk) begin
    if (feed_write) begin
      half_q[write_half_q] <= feed_data;
    end
  end

  // pipeline payload
  always_ff @(posedge gated_clk) begin
    if (advance) begin
      b_k_q <= k_q;
      b_sub_q <= sub_q;
      b_mod_q <= current_mod;
      b_total_q <= walk_total;
      b_in_run_q <= walk_in_run;
      b_last_of_prb_q <= walk_last_of_prb;
      b_last_of_run_q <= walk_last_of_run;
      for (int l = 0; l < 4; l++) begin
        b_kind_q[l] <= walk_kind[l];
        b_offset_q[l] <= walk_offset[l];
      end

      c_k_q <= b_k_q;
      c_sub_q <= b_sub_q;
      c_mod_q <= b_mod_q;
      c_window_q <= window;
      c_gold_q <= gold_bits;
      for (int l = 0; l < 4; l++) begin
        c_kind_q[l] <= b_kind_q[l];
        c_offset_q[l] <= b_offset_q[l];
      end

      d_k_q <= c_k_q;
      d_entries_q <= c_entries;

      // An explicit case, because Yosys sized the scaled part-select index
      // too narrow and dropped the third subcarrier of every word.
      if (d_valid_q) begin
        case (d_k_q[1:0])
          2'd0: word_q[31:0] <= d_entries_q;
          2'd1: word_q[63:32] <= d_entries_q;
          2'd2: word_q[95:64] <= d_entries_q;
          default: ;
        endcase
      end
    end
  end

  // entry codes
  always_comb begin
    logic [3:0] gold_pair;
    gold_pair = {c_sub_q[3:1], 1'b0};
    for (int l = 0; l < 4; l++) begin
      logic [7:0] symbol;
      logic       negative_i;
      logic       negative_q;
      symbol = 8'(c_window_q >> {c_offset_q[l], 1'b0});
      negative_i = c_gold_q[gold_pair] ^ (l[0] & c_sub_q[1]);
      negative_q = c_gold_q[gold_pair + 4'd1] ^ (l[0] & c_sub_q[1]);
      case (c_kind_q[l])
        ENTRY_DATA: begin
          c_entries[8*l +: 8] = {level_code({symbol[7], symbol[5], symbol[3], symbol[1]}, c_mod_q[2*l +: 2]),
                                 level_code({symbol[6], symbol[4], symbol[2], symbol[0]}, c_mod_q[2*l +: 2])};
        end
        ENTRY_DMRS: begin
          c_entries[8*l +: 8] = {negative_q ? 4'd7 : 4'd8, negative_i ? 4'd7 : 4'd8};
        end
        default: begin
          c_entries[8*l +: 8] = 8'd0;
        end
      endcase
    end
  end

  // We load the next run's Gold sequence as soon as the previous run's last
  // PRB has taken its bits, so the skip overlaps unallocated subcarriers.
  assign gold_load = running
                     && record_dmrs
                     && current_valid
                     && (gold_first_q || (advance && b_valid_q && b_last_of_run_q));
  assign gold_advance = advance && b_valid_q && b_needs_gold && b_last_of_prb_q;
  assign gold_skip = GOLD_SKIP_BASE + 10'(record_start_crb) + 10'(current_first);

  clic_gold u_gold (
    .clk(clk),
    .gated_clk(gated_clk),
    .core_reset(core_reset),
    .load(gold_load),
    .load_c_init(current_c_init_q),
    .load_skip(gold_skip),
    .advance(gold_advance),
    .ready(gold_ready),
    .bits(gold_bits)
  );

  // grid words
  assign word_push = advance && d_valid_q && d_k_q[1:0] == 2'd3;
  assign word_slot = record_slot;
  assign word_index = d_k_q[10:2];
  assign word_data = {d_entries_q, word_q};

endmodule
