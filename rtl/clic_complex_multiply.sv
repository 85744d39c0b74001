// Complex multiply with three real products in two register stages. With
// k1 = b_i (a_i + a_q), k2 = a_i (b_q - b_i) and k3 = a_q (b_i + b_q) we get
// p_i = k1 - k3 and p_q = k1 + k2. The caller supplies the pre-added operands, so
// a b operand shared by several multipliers is added once. The first stage ends
// with both results in carry-save form and the second only adds.
module clic_complex_multiply #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 13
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

  localparam int WIDTH = A_WIDTH + B_WIDTH + 1;

  // Products in carry-save form, stage 1
  logic [WIDTH-1:0] k1_sum;
  logic [WIDTH-1:0] k1_carry;
  logic [WIDTH-1:0] k2_sum;
  logic [WIDTH-1:0] k2_carry;
  logic [WIDTH-1:0] k3_sum;
  logic [WIDTH-1:0] k3_carry;

  // k1 carries +2 and k2 carries -2, which pays for subtracting k3 as two
  // inverted vectors without a constant row in the real sum
  clic_output_product #(
    .A_WIDTH(A_WIDTH + 1),
    .B_WIDTH(B_WIDTH),
    .OFFSET(2)
  ) u_k1 (
    .a(a_sum),
    .b(b_i),
    .sum(k1_sum),
    .carry(k1_carry)
  );

  clic_output_product #(
    .A_WIDTH(A_WIDTH),
    .B_WIDTH(B_WIDTH + 1),
    .OFFSET(-2)
  ) u_k2 (
    .a(a_i),
    .b(b_difference),
    .sum(k2_sum),
    .carry(k2_carry)
  );

  clic_output_product #(
    .A_WIDTH(A_WIDTH),
    .B_WIDTH(B_WIDTH + 1)
  ) u_k3 (
    .a(a_q),
    .b(b_sum),
    .sum(k3_sum),
    .carry(k3_carry)
  );

  // Both results fit WIDTH bits, so everything is computed modulo 2^WIDTH
  // and both sums are four-row trees.
  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imaginary_sum;
  logic [WIDTH-1:0] imaginary_carry;

  clic_output_compress #(
    .ROWS(4),
    .WIDTH(WIDTH)
  ) u_real (
    .rows({~k3_carry, ~k3_sum, k1_carry, k1_sum}),
    .sum(real_sum),
    .carry(real_carry)
  );

  clic_output_compress #(
    .ROWS(4),
    .WIDTH(WIDTH)
  ) u_imaginary (
    .rows({k2_carry, k2_sum, k1_carry, k1_sum}),
    .sum(imaginary_sum),
    .carry(imaginary_carry)
  );

  logic [WIDTH-1:0] real_sum_q;
  logic [WIDTH-1:0] real_carry_q;
  logic [WIDTH-1:0] imaginary_sum_q;
  logic [WIDTH-1:0] imaginary_carry_q;

  always_ff @(posedge clk) begin
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imaginary_sum_q <= imaginary_sum;
    imaginary_carry_q <= imaginary_carry;
  end

  // Complex result, stage 2
  always_ff @(posedge clk) begin
    p_i <= real_sum_q + real_carry_q;
    p_q <= imaginary_sum_q + imaginary_carry_q;
  end

endmodule
