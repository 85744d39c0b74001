// Run lists of both grid slots with a lookup port per reader.
// The parser writes a slot's header and runs as they arrive, through one
// register stage, and the regenerator reads them back by index. A lookup finds the run that holds
// PRB k / 12 in three register stages (divide, compare, select), so its
// answer is ready with the grid entries four cycles after the request.
module clic_alloc_table
  import clic_pkg::*;
(
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         core_reset,

  // header and run writes
  input  logic         header_write,
  input  logic         header_slot,
  input  logic         header_dmrs,
  input  logic         run_write,
  input  logic         run_slot,
  input  logic [3:0]   run_write_index,
  input  logic [26:0]  run_write_entry,
  input  logic [30:0]  run_write_c_init,

  // regenerator read
  input  logic         regen_slot,
  input  logic [3:0]   regen_index,
  output logic [26:0]  regen_entry,
  output logic [30:0]  regen_c_init,

  // lookups, reader 0 is the estimator and reader 1 the output side
  input  logic [1:0]   lookup_slot,
  input  logic [21:0]  lookup_k,
  output logic [1:0]   lookup_hit,
  output logic [13:0]  lookup_first,
  output logic [13:0]  lookup_last,
  output logic [7:0]   lookup_ports,
  output logic [15:0]  lookup_mod,
  output logic [1:0]   lookup_nd2,
  output logic [1:0]   lookup_dmrs,

  // DMRS flag of each slot, for the sequencer's claim
  output logic [1:0]   slot_dmrs
);

  // run entry layout, as in the run beat
  localparam int FIRST_LSB = 0;
  localparam int LAST_LSB = 7;
  localparam int PORTS_LSB = 14;
  localparam int MOD_LSB = 18;
  localparam int ND2_BIT = 26;

  logic [26:0]         entry_q [2][MAX_RUNS];
  logic [MAX_RUNS-1:0] present_q [2];
  logic                dmrs_q [2];

  assign slot_dmrs[0] = dmrs_q[0];
  assign slot_dmrs[1] = dmrs_q[1];
  logic [30:0]         c_init_q [MAX_RUNS];

  // write register
  logic              header_write_q;
  logic [MAX_RUNS-1:0] run_write_q [2];
  logic              write_slot_q;
  logic        write_dmrs_q;
  logic [26:0] write_entry_q;
  logic [30:0] write_c_init_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      header_write_q <= 1'b0;
      run_write_q[0] <= '0;
      run_write_q[1] <= '0;
    end else begin
      header_write_q <= header_write;
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < MAX_RUNS; r++) begin
          run_write_q[s][r] <= run_write && run_slot == 1'(s) && run_write_index == 4'(r);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (header_write || run_write) begin
      write_slot_q <= header_write ? header_slot : run_slot;
      write_dmrs_q <= header_dmrs;
      write_entry_q <= run_write_entry;
      write_c_init_q <= run_write_c_init;
    end
  end

  // slot contents
  always_ff @(posedge gated_clk) begin
    if (header_write_q) begin
      present_q[write_slot_q] <= '0;
      dmrs_q[write_slot_q] <= write_dmrs_q;
    end

    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < MAX_RUNS; r++) begin
        if (run_write_q[s][r]) begin
          present_q[s][r] <= 1'b1;
          entry_q[s][r] <= write_entry_q;
        end
      end
    end

    for (int r = 0; r < MAX_RUNS; r++) begin
      if (run_write_q[0][r] || run_write_q[1][r]) begin
        c_init_q[r] <= write_c_init_q;
      end
    end
  end

  assign regen_entry = entry_q[regen_slot][regen_index];
  assign regen_c_init = c_init_q[regen_index];

  // lookup pipelines
  for (genvar reader = 0; reader < 2; reader++) begin : g_lookup
    logic                request_slot_q;
    logic [8:0]          request_word_q;
    logic                divide_slot_q;
    logic [7:0]          divide_prb_q;
    logic                compare_slot_q;
    logic [MAX_RUNS-1:0] compare_match_q;
    logic [18:0]         product;
    logic [MAX_RUNS-1:0] slot_match [2];
    logic [26:0]         selected;
    logic [26:0]         result_entry_q;
    logic                result_hit_q;
    logic                result_dmrs_q;

    // k / 12 as (k / 4) * 683 / 2048, exact for k / 4 below 512
    assign product = 19'(request_word_q) * 19'd683;

    always_comb begin
      for (int s = 0; s < 2; s++) begin
        for (int r = 0; r < MAX_RUNS; r++) begin
          slot_match[s][r] = present_q[s][r]
                             && !divide_prb_q[7]
                             && divide_prb_q[6:0] >= entry_q[s][r][FIRST_LSB +: 7]
                             && divide_prb_q[6:0] <= entry_q[s][r][LAST_LSB +: 7];
        end
      end
    end

    always_comb begin
      selected = '0;
      for (int r = 0; r < MAX_RUNS; r++) begin
        selected = selected | (entry_q[compare_slot_q][r] & {27{compare_match_q[r]}});
      end
    end

    always_ff @(posedge clk) begin
      request_slot_q <= lookup_slot[reader];
      request_word_q <= lookup_k[11*reader + 2 +: 9];

      divide_slot_q <= request_slot_q;
      divide_prb_q <= product[18:11];

      // Both slots are compared and the slot picks among the match bits,
      // which keeps the slot select off the 224 run bounds.
      compare_slot_q <= divide_slot_q;
      for (int r = 0; r < MAX_RUNS; r++) begin
        compare_match_q[r] <= slot_match[divide_slot_q][r];
      end

      result_entry_q <= selected;
      result_hit_q <= |compare_match_q;
      result_dmrs_q <= dmrs_q[compare_slot_q];
    end

    assign lookup_hit[reader] = result_hit_q;
    assign lookup_first[7*reader +: 7] = result_entry_q[FIRST_LSB +: 7];
    assign lookup_last[7*reader +: 7] = result_entry_q[LAST_LSB +: 7];
    assign lookup_ports[4*reader +: 4] = result_entry_q[PORTS_LSB +: 4];
    assign lookup_mod[8*reader +: 8] = result_entry_q[MOD_LSB +: 8];
    assign lookup_nd2[reader] = result_entry_q[ND2_BIT];
    assign lookup_dmrs[reader] = result_dmrs_q;
  end

endmodule
