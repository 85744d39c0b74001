// Complex multiply with three real products in two register stages. With
// k1 = b_i (a_i + a_q), k2 = a_i (b_q - b_i) and k3 = a_q (b_i + b_q) we get
// p_i = k1 - k3 and p_q = k1 + k2. The caller supplies the pre-added operands, so
// a b operand shared by several multipliers is added once. The first stage ends
// with each product in carry-save form and the second adds them up.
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

  clic_output_product #(
    .A_WIDTH(A_WIDTH + 1),
    .B_WIDTH(B_WIDTH)
  ) u_k1 (
    .a(a_sum),
    .b(b_i),
    .sum(k1_sum),
    .carry(k1_carry)
  );

  clic_output_product #(
    .A_WIDTH(A_WIDTH),
    .B_WIDTH(B_WIDTH + 1)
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

  logic [WIDTH-1:0] k1_sum_q;
  logic [WIDTH-1:0] k1_carry_q;
  logic [WIDTH-1:0] k2_sum_q;
  logic [WIDTH-1:0] k2_carry_q;
  logic [WIDTH-1:0] k3_sum_q;
  logic [WIDTH-1:0] k3_carry_q;

  always_ff @(posedge clk) begin
    k1_sum_q <= k1_sum;
    k1_carry_q <= k1_carry;
    k2_sum_q <= k2_sum;
    k2_carry_q <= k2_carry;
    k3_sum_q <= k3_sum;
    k3_carry_q <= k3_carry;
  end

  // Complex result, stage 2
  // We subtract k3 as its two inverted vectors plus 2. Both results fit WIDTH
  // bits, so everything is computed modulo 2^WIDTH.
  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imaginary_sum;
  logic [WIDTH-1:0] imaginary_carry;

  clic_output_compress #(
    .ROWS(5),
    .WIDTH(WIDTH)
  ) u_real (
    .rows({WIDTH'(2), ~k3_carry_q, ~k3_sum_q, k1_carry_q, k1_sum_q}),
    .sum(real_sum),
    .carry(real_carry)
  );

  clic_output_compress #(
    .ROWS(4),
    .WIDTH(WIDTH)
  ) u_imaginary (
    .rows({k2_carry_q, k2_sum_q, k1_carry_q, k1_sum_q}),
    .sum(imaginary_sum),
    .carry(imaginary_carry)
  );

  always_ff @(posedge clk) begin
    p_i <= real_sum + real_carry;
    p_q <= imaginary_sum + imaginary_carry;
  end

endmodule
