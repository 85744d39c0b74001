// DMRS Gold sequence generator.
// We keep the windows x1(n..n+30) and x2(n..n+30) of the two m-sequences, so
// c(n - Nc + i) = x1(n + i) ^ x2(n + i) for the low bits. A load starts a run
// 16 steps in, then the skip counter moves the windows 24 steps a cycle (12 on
// an odd remainder) until they reach Nc + 12 times the CRB of the run's first
// PRB, and each advance after that moves on by the 12 bits of one PRB.
module clic_gold
  import clic_pkg::*;
(
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        core_reset,
  input  logic        load,
  input  logic [30:0] load_c_init,
  input  logic [9:0]  load_skip,
  input  logic        advance,
  output logic        ready,
  output logic [11:0] bits
);

  localparam int LOAD_STEPS = 16;

  function automatic logic [30:0] x1_advance(input logic [30:0] state, input int steps);
    logic [61:0] sequence_bits;
    sequence_bits = {31'd0, state};
    for (int i = 0; i < steps; i++) begin
      sequence_bits[31 + i] = sequence_bits[3 + i] ^ sequence_bits[i];
    end
    return sequence_bits[steps +: 31];
  endfunction

  function automatic logic [30:0] x2_advance(input logic [30:0] state, input int steps);
    logic [61:0] sequence_bits;
    sequence_bits = {31'd0, state};
    for (int i = 0; i < steps; i++) begin
      sequence_bits[31 + i] = sequence_bits[3 + i] ^ sequence_bits[2 + i] ^ sequence_bits[1 + i] ^ sequence_bits[i];
    end
    return sequence_bits[steps +: 31];
  endfunction

  logic [30:0] x1_q;
  logic [30:0] x2_q;
  logic [9:0]  skip_q;
  logic        ready_q;
  logic        skip24;
  logic        skip12;

  assign skip24 = skip_q > 10'd1;
  assign skip12 = skip_q == 10'd1;
  assign ready = ready_q;

  // skip counter in units of 12 steps, never loaded below 132
  always_ff @(posedge clk) begin
    if (core_reset) begin
      skip_q <= '0;
      ready_q <= 1'b1;
    end else if (load) begin
      skip_q <= load_skip;
      ready_q <= 1'b0;
    end else if (skip24) begin
      skip_q <= skip_q - 10'd2;
      ready_q <= skip_q == 10'd2;
    end else if (skip12) begin
      skip_q <= '0;
      ready_q <= 1'b1;
    end
  end

  // sequence windows
  always_ff @(posedge gated_clk) begin
    if (load) begin
      x1_q <= x1_advance(31'd1, LOAD_STEPS);
      x2_q <= x2_advance(load_c_init, LOAD_STEPS);
    end else if (skip24) begin
      x1_q <= x1_advance(x1_q, 24);
      x2_q <= x2_advance(x2_q, 24);
    end else if (skip12 || advance) begin
      x1_q <= x1_advance(x1_q, 12);
      x2_q <= x2_advance(x2_q, 12);
    end
  end

  assign bits = x1_q[11:0] ^ x2_q[11:0];

endmodule
