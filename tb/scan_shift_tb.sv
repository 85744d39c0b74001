// Scan shift testbench of the clic netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CORE_CHAINS = 7;
  localparam int MAX_LENGTH = 8192;
  localparam int MAX_BITS = 4096;
  localparam int REPORT_LIMIT = 3;

  // Chain map from the netlist trace
  int length [CHAINS];
  int invert [CHAINS];
  int bits;
  int seed;

  initial begin
    if (!$value$plusargs("bits=%d", bits) || !$value$plusargs("seed=%d", seed)) begin
      $display("scan: error, +bits and +seed are required");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (!read_chain(k)) begin
        $display("scan: error, +length%0d or +invert%0d missing or out of range", k, k);
        $finish;
      end
    end
  end

  function automatic bit read_chain(int k);
    string length_arg;
    string invert_arg;
    int chain_length;
    int chain_invert;
    length_arg = $sformatf("length%0d=%%d", k);
    invert_arg = $sformatf("invert%0d=%%d", k);
    if (!$value$plusargs(length_arg, chain_length) || !$value$plusargs(invert_arg, chain_invert)) begin
      return 0;
    end
    length[k] = chain_length;
    invert[k] = chain_invert;
    return chain_length > 0 && chain_length <= MAX_LENGTH && bits > 4 && bits <= MAX_BITS;
  endfunction

  // Results
  // The signature folds in every observed bit, unknowns included, so a bad
  // netlist can be compared chain by chain with its source.
  int          cycle [CHAINS];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          unknown [CHAINS];
  logic [31:0] signature [CHAINS];

  // Patterns
  // Each chain starts with 00110 so that every flop sees both transitions, then
  // takes its own pseudo-random tail, so a chain swapped with another one fails.
  // Zeros follow the pattern: a flop toggles only while the pattern passes it,
  // which keeps Icarus fast enough on the full netlist.
  logic pattern [CHAINS][MAX_BITS];

  initial begin
    logic [31:0] state;
    #0;
    for (int k = 0; k < CHAINS; k++) begin
      signature[k] = '0;
      state = seed * 32'h9E37_79B9 + (k + 1) * 32'h85EB_CA6B;
      if (state == 0) begin
        state = 32'h1;
      end
      for (int n = 0; n < MAX_BITS; n++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][n] = n < 5 ? (n == 2 || n == 3) : state[0];
      end
    end
  end

  // Clocks
  // Both clocks shift at 10 ns. ring_clk is a quarter period late, so a chain
  // that mixes the two domains shifts a bit twice or drops one.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5ns clk = ~clk;

  initial begin
    #2.5ns;
    forever #5ns ring_clk = ~ring_clk;
  end

  // Ports
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire         xch_tready;
  wire         rx0_tready;
  wire         rx1_tready;
  wire         cx0_tvalid;
  wire  [31:0] cx0_tdata;
  wire  [16:0] cx0_tuser;
  wire         cx0_tlast;
  wire         cx1_tvalid;
  wire  [31:0] cx1_tdata;
  wire  [16:0] cx1_tuser;
  wire         cx1_tlast;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;

  clic dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .xch_tvalid     (1'b0),
    .xch_tready     (xch_tready),
    .xch_tdata      (64'h0),
    .xch_tlast      (1'b0),
    .rx0_tvalid     (1'b0),
    .rx0_tready     (rx0_tready),
    .rx0_tdata      (32'h0),
    .rx0_tuser      (13'h0),
    .rx0_tlast      (1'b0),
    .cx0_tvalid     (cx0_tvalid),
    .cx0_tdata      (cx0_tdata),
    .cx0_tuser      (cx0_tuser),
    .cx0_tlast      (cx0_tlast),
    .rx1_tvalid     (1'b0),
    .rx1_tready     (rx1_tready),
    .rx1_tdata      (32'h0),
    .rx1_tuser      (13'h0),
    .rx1_tlast      (1'b0),
    .cx1_tvalid     (cx1_tvalid),
    .cx1_tdata      (cx1_tdata),
    .cx1_tuser      (cx1_tuser),
    .cx1_tlast      (cx1_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift and compare
  // On each falling edge we first compare the bit that left the chain and then
  // drive the next one. The bit driven before rising edge n leaves the chain
  // before rising edge n + length.

  task automatic shift(int k);
    int n;
    logic expected;
    n = cycle[k];
    if (n >= length[k] && n < length[k] + bits) begin
      expected = pattern[k][n - length[k]] ^ invert[k][0];
      checked[k]++;
      signature[k] = signature[k] * 33 + (scan_out[k] === 1'b1 ? 1 : scan_out[k] === 1'b0 ? 0 : 2);
      if (scan_out[k] !== expected) begin
        mismatches[k]++;
        unknown[k] += $isunknown(scan_out[k]);
        if (mismatches[k] <= REPORT_LIMIT) begin
          $display("scan: mismatch chain %0d bit %0d, scan_out %b, expected %b", k, n - length[k],
                   scan_out[k], expected);
        end
      end
    end
    scan_in[k] = n < bits ? pattern[k][n] : 1'b0;
    cycle[k]++;
  endtask

  always @(negedge clk) begin
    for (int k = 0; k < CORE_CHAINS; k++) begin
      shift(k);
    end
  end

  always @(negedge ring_clk) begin
    shift(CORE_CHAINS);
  end

  // Report
  initial begin
    bit done;
    #1ns;
    done = 0;
    while (!done) begin
      @(posedge clk);
      done = 1;
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle[k] < length[k] + bits) begin
          done = 0;
        end
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan: chain %0d length %0d %0s bits %0d mismatches %0d unknown %0d signature %08h", k, length[k],
               invert[k] ? "inverted" : "direct", checked[k], mismatches[k], unknown[k], signature[k]);
    end
    $display("scan: done");
    $finish;
  end

endmodule
