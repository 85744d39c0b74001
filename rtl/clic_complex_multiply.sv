// Complex multiply with three real products in two register stages. With
// k1 = b_i (a_i + a_q), k2 = a_i (b_q - b_i) and k3 = a_q (b_i + b_q) we get
// p_i = k1 - k3 and p_q = k1 + k2. The caller supplies the pre-added operands, so a
// b operand shared by several multipliers is added once. Each product's b operand
// may be cut into slices of SLICE_WIDTH bits, summed back in the second stage.
module clic_complex_multiply #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 13,
  parameter int SLICE_WIDTH = 14
) (
  input  logic                             clk,
  // stage 0
  input  logic signed [A_WIDTH-1:0]        a_i,
  input  logic signed [A_WIDTH-1:0]        a_q,
  input  logic signed [A_WIDTH:0]          a_sum,
  input  logic signed [B_WIDTH-1:0]        b_i,
  input  logic signed [B_WIDTH:0]          b_sum,
  input  logic signed [B_WIDTH:0]          b_difference,
  // stage 2
  output logic signed [A_WIDTH+B_WIDTH:0]  p_i,
  output logic signed [A_WIDTH+B_WIDTH:0]  p_q
);

  localparam int SLICES = (B_WIDTH + SLICE_WIDTH) / SLICE_WIDTH;
  localparam int PADDED_WIDTH = SLICES * SLICE_WIDTH;
  localparam int PART_WIDTH = A_WIDTH + SLICE_WIDTH + 2;
  localparam int OUT_WIDTH = A_WIDTH + B_WIDTH + 1;

  // Slices of the b operands, the top one signed
  function automatic logic signed [SLICE_WIDTH:0] slice(input logic signed [PADDED_WIDTH-1:0] value, input int s);
    if (s == SLICES - 1) begin
      return {value[PADDED_WIDTH-1], value[s*SLICE_WIDTH +: SLICE_WIDTH]};
    end
    return {1'b0, value[s*SLICE_WIDTH +: SLICE_WIDTH]};
  endfunction

  logic signed [PADDED_WIDTH-1:0] b_i_padded;
  logic signed [PADDED_WIDTH-1:0] b_sum_padded;
  logic signed [PADDED_WIDTH-1:0] b_difference_padded;

  assign b_i_padded = PADDED_WIDTH'(b_i);
  assign b_sum_padded = PADDED_WIDTH'(b_sum);
  assign b_difference_padded = PADDED_WIDTH'(b_difference);

  // Stage 1: products
  logic signed [PART_WIDTH-1:0] part_k1 [SLICES];
  logic signed [PART_WIDTH-1:0] part_k2 [SLICES];
  logic signed [PART_WIDTH-1:0] part_k3 [SLICES];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      part_k1[s] <= a_sum * slice(b_i_padded, s);
      part_k2[s] <= a_i * slice(b_difference_padded, s);
      part_k3[s] <= a_q * slice(b_sum_padded, s);
    end
  end

  // Stage 2: combine
  // Both results fit OUT_WIDTH bits, so the sums may wrap in between.
  logic signed [OUT_WIDTH-1:0] sum_i;
  logic signed [OUT_WIDTH-1:0] sum_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int s = 0; s < SLICES; s++) begin
      sum_i = sum_i + ((OUT_WIDTH'(part_k1[s]) - OUT_WIDTH'(part_k3[s])) <<< (s * SLICE_WIDTH));
      sum_q = sum_q + ((OUT_WIDTH'(part_k1[s]) + OUT_WIDTH'(part_k2[s])) <<< (s * SLICE_WIDTH));
    end
  end

  always_ff @(posedge clk) begin
    p_i <= sum_i;
    p_q <= sum_q;
  end

endmodule
