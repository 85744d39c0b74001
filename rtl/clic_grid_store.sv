// Grid store with two symbol slots in three grid SRAMs, two readers and the
// front end that fills the slots from exchange records.
// Each SRAM has one port. Per cycle the arbiter serves a reader's second try
// first, then a reader's first try, the reader not served last going first
// on a tie, and gives an idle port to the head of the two-word write queue.
// Two second tries for the same row share one read.
module clic_grid_store
  import clic_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // exchange stream
  input  logic        xch_tvalid,
  output logic        xch_tready,
  input  logic [63:0] xch_tdata,
  input  logic        xch_tlast,

  // slot control
  input  logic        sym_start,
  input  logic [7:0]  sym_tag,
  input  logic        sym_claim,
  input  logic        sym_claim_slot,
  input  logic [7:0]  cur_tag,
  input  logic        cur_tag_valid,
  input  logic [1:0]  slot_release,
  output logic [1:0]  slot_ready,
  output logic [7:0]  slot_tag0,
  output logic [7:0]  slot_tag1,
  output logic [1:0]  slot_dmrs,

  // estimator reader
  input  logic        est_rq_valid,
  input  logic        est_rq_slot,
  input  logic [10:0] est_rq_k,
  output logic [31:0] est_rs_entries,
  output logic        est_rs_hit,
  output logic [6:0]  est_rs_first,
  output logic [6:0]  est_rs_last,
  output logic [3:0]  est_rs_ports,
  output logic [7:0]  est_rs_mod,
  output logic        est_rs_nd2,
  output logic        est_rs_dmrs,

  // output-side reader
  input  logic        can_rq_valid,
  input  logic        can_rq_slot,
  input  logic [10:0] can_rq_k,
  output logic [31:0] can_rs_entries,
  output logic        can_rs_hit,
  output logic [6:0]  can_rs_first,
  output logic [6:0]  can_rs_last,
  output logic [3:0]  can_rs_ports,
  output logic [7:0]  can_rs_mod,
  output logic        can_rs_nd2,
  output logic        can_rs_dmrs,

  // status events
  output logic        event_record_error,
  output logic        event_stale_record
);

  localparam int SRAMS = 3;

  // front-end clock gate
  logic gated_clk;
  logic gate_enable_q;
  logic parser_active;
  logic regen_busy;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      gate_enable_q <= 1'b0;
    end else begin
      gate_enable_q <= parser_active || regen_busy;
    end
  end

  clic_clock_gate u_front_gate (
    .clk(clk),
    .enable(gate_enable_q),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // parser
  logic [1:0]   slot_fill;
  logic         header_write;
  logic         header_slot;
  logic         header_dmrs;
  logic         run_write;
  logic [3:0]   run_write_index;
  logic [26:0]  run_write_entry;
  logic [30:0]  run_write_c_init;
  logic         regen_start;
  logic         regen_abort;
  logic         record_slot;
  logic         record_dmrs;
  logic [8:0]   record_start_crb;
  logic [4:0]   record_runs;
  logic [15:0]  record_coded_beats;
  logic         regen_finish;
  logic         regen_finish_ok;
  logic         feed_valid;
  logic [63:0]  feed_data;
  logic         feed_ready;
  logic         queue_empty;

  clic_xch_parser u_parser (
    .clk(clk),
    .gated_clk(gated_clk),
    .core_reset(core_reset),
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
    .slot_fill(slot_fill),
    .header_write(header_write),
    .header_slot(header_slot),
    .header_dmrs(header_dmrs),
    .run_write(run_write),
    .run_write_index(run_write_index),
    .run_write_entry(run_write_entry),
    .run_write_c_init(run_write_c_init),
    .regen_start(regen_start),
    .regen_abort(regen_abort),
    .record_slot(record_slot),
    .record_dmrs(record_dmrs),
    .record_start_crb(record_start_crb),
    .record_runs(record_runs),
    .record_coded_beats(record_coded_beats),
    .regen_finish(regen_finish),
    .regen_finish_ok(regen_finish_ok),
    .feed_valid(feed_valid),
    .feed_data(feed_data),
    .feed_ready(feed_ready),
    .queue_empty(queue_empty),
    .active(parser_active),
    .event_record_error(event_record_error),
    .event_stale_record(event_stale_record)
  );

  // allocation table
  logic [3:0]  regen_run_index;
  logic [26:0] regen_run_entry;
  logic [30:0] regen_run_c_init;
  logic [1:0]  lookup_hit;
  logic [13:0] lookup_first;
  logic [13:0] lookup_last;
  logic [7:0]  lookup_ports;
  logic [15:0] lookup_mod;
  logic [1:0]  lookup_nd2;
  logic [1:0]  lookup_dmrs;

  clic_alloc_table u_alloc (
    .clk(clk),
    .gated_clk(gated_clk),
    .core_reset(core_reset),
    .header_write(header_write),
    .header_slot(header_slot),
    .header_dmrs(header_dmrs),
    .run_write(run_write),
    .run_slot(record_slot),
    .run_write_index(run_write_index),
    .run_write_entry(run_write_entry),
    .run_write_c_init(run_write_c_init),
    .regen_slot(record_slot),
    .regen_index(regen_run_index),
    .regen_entry(regen_run_entry),
    .regen_c_init(regen_run_c_init),
    .lookup_slot({can_rq_slot, est_rq_slot}),
    .lookup_k({can_rq_k, est_rq_k}),
    .lookup_hit(lookup_hit),
    .lookup_first(lookup_first),
    .lookup_last(lookup_last),
    .lookup_ports(lookup_ports),
    .lookup_mod(lookup_mod),
    .lookup_nd2(lookup_nd2),
    .lookup_dmrs(lookup_dmrs),
    .slot_dmrs(slot_dmrs)
  );

  assign est_rs_hit = lookup_hit[0];
  assign est_rs_first = lookup_first[6:0];
  assign est_rs_last = lookup_last[6:0];
  assign est_rs_ports = lookup_ports[3:0];
  assign est_rs_mod = lookup_mod[7:0];
  assign est_rs_nd2 = lookup_nd2[0];
  assign est_rs_dmrs = lookup_dmrs[0];
  assign can_rs_hit = lookup_hit[1];
  assign can_rs_first = lookup_first[13:7];
  assign can_rs_last = lookup_last[13:7];
  assign can_rs_ports = lookup_ports[7:4];
  assign can_rs_mod = lookup_mod[15:8];
  assign can_rs_nd2 = lookup_nd2[1];
  assign can_rs_dmrs = lookup_dmrs[1];

  // regenerator
  logic         word_push;
  logic         word_slot;
  logic [8:0]   word_index;
  logic [127:0] word_data;
  logic         word_block;

  clic_grid_regen u_regen (
    .clk(clk),
    .gated_clk(gated_clk),
    .core_reset(core_reset),
    .start(regen_start),
    .record_abort(regen_abort),
    .record_slot(record_slot),
    .record_dmrs(record_dmrs),
    .record_start_crb(record_start_crb),
    .record_runs(record_runs),
    .record_coded_beats(record_coded_beats),
    .busy(regen_busy),
    .finish(regen_finish),
    .finish_ok(regen_finish_ok),
    .feed_valid(feed_valid),
    .feed_data(feed_data),
    .feed_ready(feed_ready),
    .run_index(regen_run_index),
    .run_entry(regen_run_entry),
    .run_c_init(regen_run_c_init),
    .word_push(word_push),
    .word_slot(word_slot),
    .word_index(word_index),
    .word_data(word_data),
    .word_block(word_block)
  );

  // write queue
  logic [1:0]   push_sram;
  logic [7:0]   push_row;
  logic [1:0]   queue_sram_q [2];
  logic [7:0]   queue_row_q [2];
  logic [127:0] queue_data_q [2];
  logic         queue_write_q;
  logic         queue_read_q;
  logic [1:0]   queue_count_q;
  logic         queue_valid;
  logic [1:0]   queue_sram;
  logic [7:0]   queue_row;
  logic         queue_pop;

  clic_grid_address u_push_address (
    .slot(word_slot),
    .word(word_index),
    .sram(push_sram),
    .row(push_row)
  );

  assign queue_valid = queue_count_q != 2'd0;
  assign queue_empty = queue_count_q == 2'd0;
  assign word_block = queue_count_q == 2'd2;
  assign queue_sram = queue_sram_q[queue_read_q];
  assign queue_row = queue_row_q[queue_read_q];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_write_q <= 1'b0;
      queue_read_q <= 1'b0;
      queue_count_q <= '0;
    end else begin
      queue_write_q <= queue_write_q ^ word_push;
      queue_read_q <= queue_read_q ^ queue_pop;
      queue_count_q <= queue_count_q + {1'b0, word_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (word_push) begin
      queue_sram_q[queue_write_q] <= push_sram;
      queue_row_q[queue_write_q] <= push_row;
      queue_data_q[queue_write_q] <= word_data;
    end
  end

  // readers
  logic         est_fresh_valid;
  logic [1:0]   est_fresh_sram;
  logic [7:0]   est_fresh_row;
  logic         est_due_valid;
  logic [1:0]   est_due_sram;
  logic [7:0]   est_due_row;
  logic         est_fresh_grant;
  logic         est_due_grant;
  logic         can_fresh_valid;
  logic [1:0]   can_fresh_sram;
  logic [7:0]   can_fresh_row;
  logic         can_due_valid;
  logic [1:0]   can_due_sram;
  logic [7:0]   can_due_row;
  logic         can_fresh_grant;
  logic         can_due_grant;
  logic [383:0] read_data;

  clic_grid_reader u_est_reader (
    .clk(clk),
    .core_reset(core_reset),
    .rq_valid(est_rq_valid),
    .rq_slot(est_rq_slot),
    .rq_k(est_rq_k),
    .slot_fill(slot_fill),
    .fresh_valid(est_fresh_valid),
    .fresh_sram(est_fresh_sram),
    .fresh_row(est_fresh_row),
    .due_valid(est_due_valid),
    .due_sram(est_due_sram),
    .due_row(est_due_row),
    .fresh_grant(est_fresh_grant),
    .due_grant(est_due_grant),
    .read_data(read_data),
    .entries(est_rs_entries)
  );

  clic_grid_reader u_can_reader (
    .clk(clk),
    .core_reset(core_reset),
    .rq_valid(can_rq_valid),
    .rq_slot(can_rq_slot),
    .rq_k(can_rq_k),
    .slot_fill(slot_fill),
    .fresh_valid(can_fresh_valid),
    .fresh_sram(can_fresh_sram),
    .fresh_row(can_fresh_row),
    .due_valid(can_due_valid),
    .due_sram(can_due_sram),
    .due_row(can_due_row),
    .fresh_grant(can_fresh_grant),
    .due_grant(can_due_grant),
    .read_data(read_data),
    .entries(can_rs_entries)
  );

  // port arbiters
  logic [SRAMS-1:0] grant_est_due;
  logic [SRAMS-1:0] grant_can_due;
  logic [SRAMS-1:0] grant_est_fresh;
  logic [SRAMS-1:0] grant_can_fresh;
  logic [SRAMS-1:0] read_go;
  logic [SRAMS-1:0] write_go;
  logic [SRAMS-1:0] est_served_last_q;
  logic [7:0]       port_row [SRAMS];

  always_comb begin
    for (int i = 0; i < SRAMS; i++) begin
      logic est_due_here;
      logic can_due_here;
      logic est_fresh_here;
      logic can_fresh_here;
      logic can_due_first;
      logic can_fresh_first;
      logic due_shared;
      est_due_here = est_due_valid && est_due_sram == 2'(i);
      can_due_here = can_due_valid && can_due_sram == 2'(i);
      est_fresh_here = est_fresh_valid && est_fresh_sram == 2'(i);
      can_fresh_here = can_fresh_valid && can_fresh_sram == 2'(i);
      can_due_first = can_due_here && (!est_due_here || est_served_last_q[i]);
      can_fresh_first = can_fresh_here && (!est_fresh_here || est_served_last_q[i]);

      // A sweep that ends on the first subcarrier of a word and restarts at
      // subcarrier 0 makes a reader ask for two new words in consecutive
      // cycles. If both readers do so together, the second try for the first
      // word takes the port and both ask again for word 0 of the slot in the
      // next cycle. We serve both from one read, so neither loses twice.
      due_shared = est_due_here && can_due_here && est_due_row == can_due_row;

      grant_est_due[i] = est_due_here && (!can_due_first || due_shared);
      grant_can_due[i] = can_due_first || due_shared;
      grant_est_fresh[i] = !est_due_here && !can_due_here && est_fresh_here && !can_fresh_first;
      grant_can_fresh[i] = !est_due_here && !can_due_here && can_fresh_first;
      read_go[i] = est_due_here || can_due_here || est_fresh_here || can_fresh_here;
      write_go[i] = !read_go[i] && queue_valid && queue_sram == 2'(i);
      if (grant_est_due[i]) begin
        port_row[i] = est_due_row;
      end else if (grant_can_due[i]) begin
        port_row[i] = can_due_row;
      end else if (grant_est_fresh[i]) begin
        port_row[i] = est_fresh_row;
      end else if (grant_can_fresh[i]) begin
        port_row[i] = can_fresh_row;
      end else begin
        port_row[i] = queue_row;
      end
    end
  end

  assign est_due_grant = |grant_est_due;
  assign can_due_grant = |grant_can_due;
  assign est_fresh_grant = |grant_est_fresh;
  assign can_fresh_grant = |grant_can_fresh;
  assign queue_pop = |write_go;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      est_served_last_q <= '0;
    end else begin
      for (int i = 0; i < SRAMS; i++) begin
        if (grant_est_due[i] || grant_est_fresh[i]) begin
          est_served_last_q[i] <= 1'b1;
        end else if (grant_can_due[i] || grant_can_fresh[i]) begin
          est_served_last_q[i] <= 1'b0;
        end
      end
    end
  end

  // SRAM port and read registers
  logic [SRAMS-1:0] port_ce_q;
  logic [SRAMS-1:0] port_we_q;
  logic [7:0]       port_addr_q [SRAMS];
  logic [127:0]     port_wdata_q;
  logic [SRAMS-1:0] read_pending_q;
  logic [127:0]     sram_rdata [SRAMS];
  logic [127:0]     read_data_q [SRAMS];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_ce_q <= '0;
      port_we_q <= '0;
      read_pending_q <= '0;
    end else begin
      port_ce_q <= read_go | write_go;
      port_we_q <= write_go;
      read_pending_q <= port_ce_q & ~port_we_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SRAMS; i++) begin
      port_addr_q[i] <= port_row[i];
      if (read_pending_q[i]) begin
        read_data_q[i] <= sram_rdata[i];
      end
    end
    if (queue_pop) begin
      port_wdata_q <= queue_data_q[queue_read_q];
    end
  end

  for (genvar i = 0; i < SRAMS; i++) begin : g_sram
    clic_sram_grid u_sram (
      .clk(clk),
      .ce(port_ce_q[i]),
      .we(port_we_q[i]),
      .addr(port_addr_q[i]),
      .wdata(port_wdata_q),
      .rdata(sram_rdata[i])
    );

    assign read_data[128*i +: 128] = read_data_q[i];
  end

endmodule
