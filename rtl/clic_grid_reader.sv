// One grid reader: word cache, SRAM requests and the four-cycle response.
// A request whose word is not the one fetched last asks the arbiter for its
// SRAM at once. If it loses, it asks again in the next cycle with priority,
// and its data then comes straight from the SRAM's read register in the
// response cycle instead of from the reader's own word register.
module clic_grid_reader
  import clic_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,

  input  logic         rq_valid,
  input  logic         rq_slot,
  input  logic [10:0]  rq_k,
  input  logic [1:0]   slot_fill,

  // arbiter
  output logic         fresh_valid,
  output logic [1:0]   fresh_sram,
  output logic [7:0]   fresh_row,
  output logic         due_valid,
  output logic [1:0]   due_sram,
  output logic [7:0]   due_row,
  input  logic         fresh_grant,
  input  logic         due_grant,

  // read registers of the three SRAMs
  input  logic [383:0] read_data,
  output logic [31:0]  entries
);

  localparam logic [31:0] ENTRY_MASK = 32'((64'd1 << (8 * NUM_LAYERS)) - 64'd1);

  // word cache tag
  logic        cache_valid_q;
  logic        cache_slot_q;
  logic [8:0]  cache_word_q;
  logic [8:0]  word;
  logic        hit;
  logic        miss;

  assign word = rq_k[10:2];
  assign hit = cache_valid_q && cache_slot_q == rq_slot && cache_word_q == word;
  assign fresh_valid = rq_valid && !hit;

  clic_grid_address u_address (
    .slot(rq_slot),
    .word(word),
    .sram(fresh_sram),
    .row(fresh_row)
  );

  // response pipeline, stage n holds the request of n cycles ago
  logic       p1_valid_q;
  logic       p1_fetch_q;
  logic       p1_won_q;
  logic [1:0] p1_sram_q;
  logic [7:0] p1_row_q;
  logic [1:0] p1_lane_q;
  logic       p2_valid_q;
  logic       p2_fetch_q;
  logic       p2_won_q;
  logic       p2_late_q;
  logic [1:0] p2_sram_q;
  logic [1:0] p2_lane_q;
  logic       p3_valid_q;
  logic       p3_fetch_q;
  logic       p3_won_q;
  logic       p3_late_q;
  logic [1:0] p3_sram_q;
  logic [1:0] p3_lane_q;
  logic       p4_valid_q;
  logic       p4_late_q;
  logic [1:0] p4_sram_q;
  logic [3:0] p4_source_q [4];

  assign due_valid = p1_valid_q && p1_fetch_q && !p1_won_q;
  assign due_sram = p1_sram_q;
  assign due_row = p1_row_q;
  assign miss = due_valid && !due_grant;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      p1_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
      p3_valid_q <= 1'b0;
      p4_valid_q <= 1'b0;
      cache_valid_q <= 1'b0;
    end else begin
      p1_valid_q <= rq_valid;
      p2_valid_q <= p1_valid_q;
      p3_valid_q <= p2_valid_q;
      p4_valid_q <= p3_valid_q;

      // A refill of the cached slot or a lost second try leaves the tag stale.
      if (fresh_valid) begin
        cache_valid_q <= !slot_fill[rq_slot];
        cache_slot_q <= rq_slot;
        cache_word_q <= word;
      end else if (miss || slot_fill[cache_slot_q]) begin
        cache_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    p1_fetch_q <= fresh_valid;
    p1_won_q <= fresh_grant;
    p1_sram_q <= fresh_sram;
    p1_row_q <= fresh_row;
    p1_lane_q <= rq_k[1:0];

    p2_fetch_q <= p1_fetch_q;
    p2_won_q <= p1_won_q;
    p2_late_q <= due_valid && due_grant;
    p2_sram_q <= p1_sram_q;
    p2_lane_q <= p1_lane_q;

    p3_fetch_q <= p2_fetch_q;
    p3_won_q <= p2_won_q;
    p3_late_q <= p2_late_q;
    p3_sram_q <= p2_sram_q;
    p3_lane_q <= p2_lane_q;

    p4_late_q <= p3_late_q;
    p4_sram_q <= p3_sram_q;
    for (int source = 0; source < 4; source++) begin
      for (int lane = 0; lane < 4; lane++) begin
        p4_source_q[source][lane] <= p3_lane_q == 2'(lane)
                                     && (source == 0 ? !p3_late_q : p3_late_q && p3_sram_q == 2'(source - 1));
      end
    end
  end

  // word register, always the word of the latest fetch
  logic [127:0] word_q;
  logic [511:0] sources;

  always_ff @(posedge clk) begin
    if (p3_valid_q && p3_fetch_q && p3_won_q) begin
      word_q <= read_data[128*p3_sram_q +: 128];
    end else if (p4_valid_q && p4_late_q) begin
      word_q <= read_data[128*p4_sram_q +: 128];
    end
  end

  // The response is an AND-OR of registered one-hot picks, so only a few
  // gates sit between the read registers and the response ports.
  assign sources = {read_data, word_q};

  always_comb begin
    entries = '0;
    for (int source = 0; source < 4; source++) begin
      for (int lane = 0; lane < 4; lane++) begin
        entries = entries | (sources[128*source + 32*lane +: 32] & {32{p4_source_q[source][lane]}});
      end
    end
    entries = entries & ENTRY_MASK;
  end

endmodule
