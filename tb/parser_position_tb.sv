// The exchange parser's input position over whole slots, the parser alone.
// One symbol with tag {0,2} starts in cycle c0, then cur_tag_valid falls as at
// a pause and no symbol follows. Checks, against NR timing at exactly 1.0 GHz
// (a slot of 500,000 cycles, symbol n of the traffic at c0 + n * 500,000 / 14):
//  * every 14 consecutive steps of the position take 500,000 cycles, and the
//    step count and the position's symbol are the same one slot later, with
//    the position's slot count one more, so that the position repeats itself
//    every slot however long the pause;
//  * for each symbol n of the first two slots, the tag of symbol n is after the
//    position at its first beat and 30,000 cycles before it, and is no longer
//    after the position two symbols after its first beat.
// By the repetition, the last two hold for every n.
module parser_position_tb;
  import clic_pkg::*;

  localparam longint SLOT = 500_000;
  localparam int SLOTS = 3;
  localparam logic [7:0] FIRST_TAG = 8'h02;

  logic clk = 1'b0;
  logic core_reset = 1'b1;
  logic sym_start = 1'b0;
  logic [7:0] sym_tag = '0;
  logic [7:0] cur_tag = '0;
  logic cur_tag_valid = 1'b0;

  logic xch_tready;
  logic [1:0] slot_ready, slot_fill;
  logic [7:0] slot_tag0, slot_tag1;
  logic header_write, header_slot, header_dmrs, run_write;
  logic [3:0] run_write_index;
  logic [26:0] run_write_entry;
  logic [30:0] run_write_c_init;
  logic regen_start, regen_abort, record_slot, record_dmrs, feed_valid, active;
  logic [8:0] record_start_crb;
  logic [4:0] record_runs;
  logic [15:0] record_coded_beats;
  logic [63:0] feed_data;
  logic event_record_error, event_stale_record;

  clic_xch_parser u_parser (
    .clk, .gated_clk(clk), .core_reset,
    .xch_tvalid(1'b0), .xch_tready, .xch_tdata('0), .xch_tlast(1'b0),
    .sym_start, .sym_tag, .sym_claim(1'b0), .sym_claim_slot(1'b0), .cur_tag, .cur_tag_valid,
    .slot_release(2'b00), .slot_ready, .slot_tag0, .slot_tag1, .slot_fill,
    .header_write, .header_slot, .header_dmrs, .run_write, .run_write_index, .run_write_entry,
    .run_write_c_init, .regen_start, .regen_abort, .record_slot, .record_dmrs, .record_start_crb,
    .record_runs, .record_coded_beats, .regen_finish(1'b0), .regen_finish_ok(1'b0), .feed_valid,
    .feed_data, .feed_ready(1'b0), .queue_empty(1'b1), .active, .event_record_error,
    .event_stale_record
  );

  always #0.5 clk = ~clk;

  function automatic logic after(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] difference;
    difference = a - b;
    return (difference != 8'd0) && !difference[7];
  endfunction

  // tag of symbol n after FIRST_TAG, 14 symbols a slot count
  function automatic logic [7:0] tag_of(input int n);
    int symbol, slot;
    symbol = int'(FIRST_TAG[3:0]) + n;
    slot = int'(FIRST_TAG[7:4]) + symbol / 14;
    return {4'(slot), 4'(symbol % 14)};
  endfunction

  longint cycle = 0;
  longint c0;
  longint steps [$];
  int errors = 0;

  // cycle -> tag that must be after the position in that cycle
  logic [7:0] check_after [longint];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_parser.step_end && !sym_start) steps.push_back(cycle + 1);
    if (check_after.exists(cycle) && !after(check_after[cycle], u_parser.position_q))
      fail($sformatf("cycle c0 + %0d: tag %02x not after the position %02x", cycle - c0,
                     check_after[cycle], u_parser.position_q));
  end

  task automatic fail(input string text);
    $display("ERROR %s", text);
    errors++;
  endtask

  initial begin
    logic [15:0] count_then;
    logic [7:0] position_then;
    repeat (4) @(posedge clk);
    core_reset <= 1'b0;
    repeat (4) @(posedge clk);
    // the symbol with tag {0,2} starts; cur_tag follows it, then falls as at a pause
    c0 = cycle;
    // symbol n's first beat, and 30,000 cycles before it, for the first two slots
    for (int n = 1; n < 2 * 14 + 3; n++) begin
      check_after[c0 + (longint'(n) * SLOT) / 14] = tag_of(n);
      check_after[c0 + (longint'(n) * SLOT) / 14 - 30_000] = tag_of(n);
    end
    sym_start <= 1'b1;
    sym_tag <= FIRST_TAG;
    @(posedge clk);
    sym_start <= 1'b0;
    cur_tag <= FIRST_TAG;
    cur_tag_valid <= 1'b1;
    // the state one cycle after the start, and one slot later
    wait (cycle == c0 + 2);
    count_then = 16'(u_parser.step_count_q);
    position_then = u_parser.position_q;
    wait (cycle == c0 + 24_577);
    cur_tag_valid <= 1'b0;
    wait (cycle == c0 + 2 + SLOT);
    if (16'(u_parser.step_count_q) != count_then)
      fail($sformatf("step count %0d one slot on, %0d before", u_parser.step_count_q, count_then));
    if (u_parser.position_q != {position_then[7:4] + 4'd1, position_then[3:0]})
      fail($sformatf("position %02x one slot on, %02x before", u_parser.position_q, position_then));
    wait (cycle == c0 + SLOTS * SLOT);
    // two symbols after each first beat, its tag is no longer after the position
    for (int n = 0; n < 2 * 14; n++) begin
      longint behind;
      int k;
      behind = c0 + (longint'(n + 2) * SLOT) / 14 + 2;
      k = 0;
      while (k < steps.size() && steps[k] <= behind) k++;
      if (k < 2 + n)
        fail($sformatf("symbol %0d: the position has stepped %0d times two symbols after it", n, k));
    end
    for (int k = 0; k + 14 < steps.size(); k++) begin
      if (steps[k + 14] - steps[k] != SLOT)
        fail($sformatf("steps %0d to %0d take %0d cycles", k, k + 14, steps[k + 14] - steps[k]));
    end
    if (steps.size() < SLOTS * 14 - 1)
      fail($sformatf("only %0d steps in %0d slots", steps.size(), SLOTS));
    $display("parser-position: %0d steps checked, %0d errors", steps.size(), errors);
    if (errors == 0) $display("POSITION PASS");
    else $display("POSITION FAIL");
    $finish;
  end
endmodule
