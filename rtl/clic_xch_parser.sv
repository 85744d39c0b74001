// Exchange record parser and grid slot states.
// Beats enter a two-entry FIFO behind a registered TREADY. The parser checks a
// header, claims an empty slot, writes the runs into the allocation table,
// starts the regenerator and feeds it the coded-bit beats, and a good record
// that completes in time makes its slot ready. Stale, bad and unframed records
// are read up to their TLAST and dropped. A record is also stale once the
// input's position, stepped 14 symbols a slot of 0.5 ms from the last symbol's
// first beat, is two symbols past its tag.
module clic_xch_parser
  import clic_pkg::*;
(
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         core_reset,

  // exchange stream
  input  logic         xch_tvalid,
  output logic         xch_tready,
  input  logic [63:0]  xch_tdata,
  input  logic         xch_tlast,

  // slot control
  input  logic         sym_start,
  input  logic [7:0]   sym_tag,
  input  logic         sym_claim,
  input  logic         sym_claim_slot,
  input  logic [7:0]   cur_tag,
  input  logic         cur_tag_valid,
  input  logic [1:0]   slot_release,
  output logic [1:0]   slot_ready,
  output logic [7:0]   slot_tag0,
  output logic [7:0]   slot_tag1,
  output logic [1:0]   slot_fill,

  // allocation table writes
  output logic         header_write,
  output logic         header_slot,
  output logic         header_dmrs,
  output logic         run_write,
  output logic [3:0]   run_write_index,
  output logic [26:0]  run_write_entry,
  output logic [30:0]  run_write_c_init,

  // regenerator
  output logic         regen_start,
  output logic         regen_abort,
  output logic         record_slot,
  output logic         record_dmrs,
  output logic [8:0]   record_start_crb,
  output logic [4:0]   record_runs,
  output logic [15:0]  record_coded_beats,
  input  logic         regen_finish,
  input  logic         regen_finish_ok,
  output logic         feed_valid,
  output logic [63:0]  feed_data,
  input  logic         feed_ready,
  input  logic         queue_empty,

  output logic         active,
  output logic         event_record_error,
  output logic         event_stale_record
);

  localparam logic [3:0] LAYER_MASK = 4'((1 << NUM_LAYERS) - 1);

  typedef enum logic [1:0] {
    SLOT_EMPTY,
    SLOT_FILLING,
    SLOT_READY,
    SLOT_IN_USE
  } slot_state_t;

  typedef enum logic [2:0] {
    PARSE_DISCARD,
    PARSE_HEADER,
    PARSE_RUNS,
    PARSE_CODED,
    PARSE_WAIT_REGEN,
    PARSE_WAIT_QUEUE
  } parse_state_t;

  // tag a is after tag b when (a - b) mod 256 is positive as a signed byte
  function automatic logic tag_after(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return (difference != 8'd0) && !difference[7];
  endfunction

  // input FIFO, the oldest beat always in head_q
  logic [64:0] head_q;
  logic [64:0] tail_q;
  logic [1:0]  fifo_count_q;
  logic [1:0]  fifo_count_next;
  logic        tready_q;
  logic        push;
  logic        pop;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;

  assign push = xch_tvalid && tready_q;
  assign head_valid = fifo_count_q != 2'd0;
  assign head_data = head_q[63:0];
  assign head_last = head_q[64];
  assign fifo_count_next = fifo_count_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fifo_count_q <= '0;
      tready_q <= 1'b0;
    end else begin
      fifo_count_q <= fifo_count_next;
      tready_q <= fifo_count_next < 2'd2;
    end
  end

  // TREADY is low with two beats held, so a push never meets a full FIFO
  always_ff @(posedge clk) begin
    if (push && (fifo_count_q == 2'd0 || (fifo_count_q == 2'd1 && pop))) begin
      head_q <= {xch_tlast, xch_tdata};
    end else if (pop && fifo_count_q == 2'd2) begin
      head_q <= tail_q;
    end
    if (push && fifo_count_q == 2'd1 && !pop) begin
      tail_q <= {xch_tlast, xch_tdata};
    end
  end

  assign xch_tready = tready_q;

  // header fields
  logic [7:0]  head_tag;
  logic        head_dmrs;
  logic [4:0]  head_runs;
  logic [8:0]  head_start_crb;
  logic [15:0] head_beats;
  logic        head_stale;
  logic        header_bad;

  assign head_tag = head_data[7:0];
  assign head_dmrs = head_data[8];
  assign head_runs = head_data[13:9];
  assign head_start_crb = head_data[22:14];
  assign head_beats = head_data[47:32];

  // run fields
  logic [6:0] head_first;
  logic [6:0] head_last_prb;

  assign head_first = head_data[6:0];
  assign head_last_prb = head_data[13:7];

  // A header is judged against cur_tag and the symbol that started in the
  // previous cycle, in case cur_tag follows sym_tag a cycle late. A symbol
  // that starts in this very cycle is left out to keep sym_tag off the FIFO
  // paths, and such a record is emptied when it completes.
  logic       sym_start_q;
  logic [7:0] sym_tag_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sym_start_q <= 1'b0;
    end else begin
      sym_start_q <= sym_start;
    end
    sym_tag_q <= sym_tag;
  end

  // Input position. position_q starts two symbols before the tag of each
  // symbol that starts and steps one symbol, from symbol 13 to symbol 0 of the
  // next slot count, after SYMBOL_CYCLES cycles, or one more from the symbols
  // of LONG_STEPS, so that any 14 steps take SLOT_CYCLES. From the first symbol
  // after a core reset on, in running traffic and through a pause alike, a tag
  // that is not after it is behind the input: with the slot count
  // free-running, the symbol with that tag was due at least two symbols ago.
  // position_valid_q marks a symbol since the last core reset.
  localparam int STEP_BITS = $clog2(SYMBOL_CYCLES + 1);
  localparam logic [STEP_BITS-1:0] STEP_END = STEP_BITS'(SYMBOL_CYCLES - 1);

  logic [STEP_BITS-1:0] step_count_q;
  logic [7:0]           position_q;
  logic                 position_valid_q;
  logic                 step_end;

  function automatic logic [7:0] two_symbols_before(input logic [7:0] tag);
    return tag[3:0] < 4'd2 ? {tag[7:4] - 4'd1, tag[3:0] + 4'd12} : tag - 8'd2;
  endfunction

  function automatic logic [7:0] next_symbol(input logic [7:0] tag);
    return tag[3:0] >= 4'd13 ? {tag[7:4] + 4'd1, 4'd0} : tag + 8'd1;
  endfunction

  // The LONG_SYMBOLS steps of a slot that take one cycle more, spread over it:
  // the step from symbol s is long where (s + 1) * LONG_SYMBOLS / 14 passes an
  // integer, from symbols 3, 6, 10 and 13 at 1.0 GHz
  function automatic logic [15:0] long_steps();
    logic [15:0] mask = '0;
    for (int s = 0; s < 14; s++) begin
      mask[s] = (s + 1) * LONG_SYMBOLS / 14 != s * LONG_SYMBOLS / 14;
    end
    return mask;
  endfunction

  localparam logic [15:0] LONG_STEPS = long_steps();

  assign step_end = step_count_q == STEP_END + STEP_BITS'(LONG_STEPS[position_q[3:0]]);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      position_valid_q <= 1'b0;
    end else if (sym_start) begin
      position_valid_q <= 1'b1;
    end
    if (sym_start || step_end) begin
      step_count_q <= '0;
    end else begin
      step_count_q <= step_count_q + STEP_BITS'(1);
    end
    if (sym_start) begin
      position_q <= two_symbols_before(sym_tag);
    end else if (step_end) begin
      position_q <= next_symbol(position_q);
    end
  end

  function automatic logic tag_behind(input logic [7:0] tag);
    return (cur_tag_valid && !tag_after(tag, cur_tag))
           || (sym_start_q && !tag_after(tag, sym_tag_q))
           || (position_valid_q && !tag_after(tag, position_q));
  endfunction

  assign head_stale = tag_behind(head_tag);
  assign header_bad = head_runs > 5'(MAX_RUNS)
                      || head_beats < 16'd1 + 16'(head_runs)
                      || head_last != (head_beats == 16'd1);

  // record registers
  logic [7:0]  tag_q;
  logic        slot_q;
  logic        dmrs_q;
  logic [8:0]  start_crb_q;
  logic [4:0]  runs_q;
  logic [15:0] beats_q;
  logic [6:0]  previous_last_q;

  // slot states
  slot_state_t slot_state_q [2];
  logic [7:0]  slot_tag_q [2];
  logic        any_empty;
  logic        claim_slot;

  assign any_empty = slot_state_q[0] == SLOT_EMPTY || slot_state_q[1] == SLOT_EMPTY;
  assign claim_slot = slot_state_q[0] != SLOT_EMPTY;

  // parser state
  parse_state_t state_q;
  parse_state_t state_next;
  logic [15:0]  beats_left_q;
  logic         final_q;
  logic [4:0]   run_q;
  logic         frame_bad;
  logic         order_bad;
  logic         claim;
  logic         drop;
  logic         complete;
  logic         start;
  logic         stale_event;
  logic         error_event;
  logic         start_q;
  logic         abort_q;
  logic [1:0]   fill_q;

  // final_q marks the head beat as the record's last by its beats field
  assign frame_bad = head_last != final_q;
  assign order_bad = head_first > head_last_prb || (run_q != 5'd0 && head_first <= previous_last_q);

  always_comb begin
    state_next = state_q;
    pop = 1'b0;
    claim = 1'b0;
    drop = 1'b0;
    complete = 1'b0;
    start = 1'b0;
    stale_event = 1'b0;
    error_event = 1'b0;
    run_write = 1'b0;
    feed_valid = 1'b0;

    case (state_q)
      PARSE_DISCARD: begin
        if (head_valid) begin
          pop = 1'b1;
          if (head_last) begin
            state_next = PARSE_HEADER;
          end
        end
      end

      PARSE_HEADER: begin
        if (head_valid) begin
          if (head_stale) begin
            pop = 1'b1;
            stale_event = 1'b1;
            state_next = head_last ? PARSE_HEADER : PARSE_DISCARD;
          end else if (header_bad) begin
            pop = 1'b1;
            error_event = 1'b1;
            state_next = head_last ? PARSE_HEADER : PARSE_DISCARD;
          end else if (any_empty) begin
            pop = 1'b1;
            claim = 1'b1;
            if (head_runs == 5'd0) begin
              start = 1'b1;
              state_next = head_last ? PARSE_WAIT_REGEN : PARSE_CODED;
            end else begin
              state_next = PARSE_RUNS;
            end
          end
        end
      end

      PARSE_RUNS: begin
        if (head_valid) begin
          pop = 1'b1;
          if (frame_bad || order_bad) begin
            drop = 1'b1;
            error_event = 1'b1;
            state_next = head_last ? PARSE_HEADER : PARSE_DISCARD;
          end else begin
            run_write = 1'b1;
            if (run_q == runs_q - 5'd1) begin
              start = 1'b1;
              state_next = head_last ? PARSE_WAIT_REGEN : PARSE_CODED;
            end
          end
        end
      end

      PARSE_CODED: begin
        if (regen_finish) begin
          drop = 1'b1;
          error_event = 1'b1;
          state_next = PARSE_DISCARD;
        end else if (head_valid) begin
          if (frame_bad) begin
            pop = 1'b1;
            drop = 1'b1;
            error_event = 1'b1;
            state_next = head_last ? PARSE_HEADER : PARSE_DISCARD;
          end else begin
            feed_valid = 1'b1;
            if (feed_ready) begin
              pop = 1'b1;
              if (head_last) begin
                state_next = PARSE_WAIT_REGEN;
              end
            end
          end
        end
      end

      PARSE_WAIT_REGEN: begin
        if (regen_finish) begin
          if (regen_finish_ok) begin
            state_next = PARSE_WAIT_QUEUE;
          end else begin
            drop = 1'b1;
            error_event = 1'b1;
            state_next = PARSE_HEADER;
          end
        end
      end

      PARSE_WAIT_QUEUE: begin
        if (queue_empty) begin
          complete = 1'b1;
          state_next = PARSE_HEADER;
        end
      end

      default: begin
        state_next = PARSE_DISCARD;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state_q <= PARSE_DISCARD;
      beats_left_q <= '0;
      final_q <= 1'b0;
      run_q <= '0;
      start_q <= 1'b0;
      abort_q <= 1'b0;
      fill_q <= '0;
      event_record_error <= 1'b0;
      event_stale_record <= 1'b0;
    end else begin
      state_q <= state_next;
      if (claim) begin
        beats_left_q <= head_beats - 16'd1;
        final_q <= head_beats == 16'd2;
        run_q <= '0;
      end else if (pop) begin
        beats_left_q <= beats_left_q - 16'd1;
        final_q <= beats_left_q == 16'd2;
        if (run_write) begin
          run_q <= run_q + 5'd1;
        end
      end
      start_q <= start;
      fill_q <= {claim && claim_slot, claim && !claim_slot};
      abort_q <= drop && (state_q == PARSE_CODED || state_q == PARSE_WAIT_REGEN);
      event_record_error <= error_event;
      event_stale_record <= stale_event;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (claim) begin
      tag_q <= head_tag;
      slot_q <= claim_slot;
      dmrs_q <= head_dmrs;
      start_crb_q <= head_start_crb;
      runs_q <= head_runs;
      beats_q <= head_beats;
    end
    if (run_write) begin
      previous_last_q <= head_last_prb;
    end
  end

  // slot state machines
  // A ready record is emptied when a symbol starts whose tag it is not after,
  // and a filling one when it completes behind the current symbol. A ready
  // record is also emptied as soon as the input's position reaches its tag, and
  // a filling one when it completes behind it, so that the record of a symbol
  // that the lanes skip leaves its grid slot two symbols after that symbol was
  // due, in running traffic and through a pause alike.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_state_q[s] <= SLOT_EMPTY;
      end else begin
        case (slot_state_q[s])
          SLOT_EMPTY: begin
            if (claim && claim_slot == 1'(s)) begin
              slot_state_q[s] <= SLOT_FILLING;
            end
          end
          SLOT_FILLING: begin
            if (slot_q == 1'(s) && drop) begin
              slot_state_q[s] <= SLOT_EMPTY;
            end else if (slot_q == 1'(s) && complete) begin
              slot_state_q[s] <= (tag_behind(tag_q) || (sym_start && !tag_after(tag_q, sym_tag)))
                                 ? SLOT_EMPTY : SLOT_READY;
            end
          end
          SLOT_READY: begin
            if (sym_start && sym_claim && sym_claim_slot == 1'(s)) begin
              slot_state_q[s] <= SLOT_IN_USE;
            end else if ((sym_start && !tag_after(slot_tag_q[s], sym_tag))
                         || (position_valid_q && !tag_after(slot_tag_q[s], position_q))) begin
              slot_state_q[s] <= SLOT_EMPTY;
            end
          end
          SLOT_IN_USE: begin
            if (slot_release[s]) begin
              slot_state_q[s] <= SLOT_EMPTY;
            end
          end
          default: begin
            slot_state_q[s] <= SLOT_EMPTY;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (claim && claim_slot == 1'(s)) begin
        slot_tag_q[s] <= head_tag;
      end
    end

    assign slot_ready[s] = slot_state_q[s] == SLOT_READY;
  end

  // Readers drop a cached word of the claimed slot a cycle after the claim,
  // long before its first grid word is written.
  assign slot_fill = fill_q;
  assign slot_tag0 = slot_tag_q[0];
  assign slot_tag1 = slot_tag_q[1];

  // allocation table writes
  assign header_write = claim;
  assign header_slot = claim_slot;
  assign header_dmrs = head_dmrs;
  assign run_write_index = run_q[3:0];
  assign run_write_entry = {head_data[26:18], head_data[17:14] & LAYER_MASK, head_data[13:0]};
  assign run_write_c_init = head_data[57:27];

  // regenerator
  assign regen_start = start_q;
  assign regen_abort = abort_q;
  assign record_slot = slot_q;
  assign record_dmrs = dmrs_q;
  assign record_start_crb = start_crb_q;
  assign record_runs = runs_q;
  assign record_coded_beats = beats_q - 16'd1 - 16'(runs_q);
  assign feed_data = head_data;

  assign active = push
                  || head_valid
                  || state_q == PARSE_RUNS
                  || state_q == PARSE_CODED
                  || state_q == PARSE_WAIT_REGEN
                  || state_q == PARSE_WAIT_QUEUE;

endmodule
