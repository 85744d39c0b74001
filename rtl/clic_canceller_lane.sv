// One canceller lane. Each layer's channel H is multiplied by its scaled symbol x,
// the products are summed, truncated to 24 bits and rotated by w, and the result
// is subtracted from the received y with rounding and saturation to 16 bits. The
// lane holds stages C1 to C7 and the output register, so a beat at C0 in cycle
// A + 63 leaves in A + 71.
module clic_canceller_lane
  import clic_pkg::*;
(
  input  logic                       clk,
  // C0, per layer {H_I + H_Q, H_Q, H_I} and {x_Q - x_I, x_I + x_Q, x_Q, x_I}
  input  logic [NUM_LAYERS*55-1:0]   h,
  input  logic [NUM_LAYERS*54-1:0]   x,
  input  logic [31:0]                y,
  input  logic                       cancel,
  // C4, w_c, w_c + w_s and w_s - w_c
  input  logic signed [15:0]         rotation_cos,
  input  logic signed [16:0]         rotation_sum,
  input  logic signed [16:0]         rotation_difference,
  // A + 71
  output logic [31:0]                out_data
);

  localparam int PRODUCT_WIDTH = 32;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + $clog2(NUM_LAYERS);
  localparam int ROTATED_WIDTH = 41;
  localparam int DIFFERENCE_WIDTH = 28;

  // Received value C1 to C6, cancel flag C1 to C3
  logic [31:0] y_pipe      [1:6];
  logic [3:1]  cancel_pipe;

  always_ff @(posedge clk) begin
    y_pipe[1] <= y;
    cancel_pipe[1] <= cancel;
    for (int s = 2; s <= 6; s++) begin
      y_pipe[s] <= y_pipe[s-1];
    end
    for (int s = 2; s <= 3; s++) begin
      cancel_pipe[s] <= cancel_pipe[s-1];
    end
  end

  // Layer products, C0 to C2
  logic signed [PRODUCT_WIDTH-1:0] product_i [NUM_LAYERS];
  logic signed [PRODUCT_WIDTH-1:0] product_q [NUM_LAYERS];

  for (genvar l = 0; l < NUM_LAYERS; l++) begin : g_layer
    clic_complex_multiply #(
      .A_WIDTH(18),
      .B_WIDTH(13)
    ) u_product (
      .clk(clk),
      .a_i(h[55*l +: 18]),
      .a_q(h[55*l+18 +: 18]),
      .a_sum(h[55*l+36 +: 19]),
      .b_i(x[54*l +: 13]),
      .b_sum(x[54*l+26 +: 14]),
      .b_difference(x[54*l+40 +: 14]),
      .p_i(product_i[l]),
      .p_q(product_q[l])
    );
  end

  // Layer sum, C2 to C3
  logic [NUM_LAYERS*SUM_WIDTH-1:0] layer_rows_i;
  logic [NUM_LAYERS*SUM_WIDTH-1:0] layer_rows_q;
  logic [SUM_WIDTH-1:0]            layer_sum_i;
  logic [SUM_WIDTH-1:0]            layer_carry_i;
  logic [SUM_WIDTH-1:0]            layer_sum_q;
  logic [SUM_WIDTH-1:0]            layer_carry_q;
  logic signed [SUM_WIDTH-1:0]     sum_i_c3;
  logic signed [SUM_WIDTH-1:0]     sum_q_c3;

  always_comb begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      layer_rows_i[l*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(product_i[l]);
      layer_rows_q[l*SUM_WIDTH +: SUM_WIDTH] = SUM_WIDTH'(product_q[l]);
    end
  end

  clic_output_compress #(
    .ROWS(NUM_LAYERS),
    .WIDTH(SUM_WIDTH)
  ) u_layer_sum_i (
    .rows(layer_rows_i),
    .sum(layer_sum_i),
    .carry(layer_carry_i)
  );

  clic_output_compress #(
    .ROWS(NUM_LAYERS),
    .WIDTH(SUM_WIDTH)
  ) u_layer_sum_q (
    .rows(layer_rows_q),
    .sum(layer_sum_q),
    .carry(layer_carry_q)
  );

  always_ff @(posedge clk) begin
    sum_i_c3 <= layer_sum_i + layer_carry_i;
    sum_q_c3 <= layer_sum_q + layer_carry_q;
  end

  // Truncate to 24 bits, C3 to C4. An RE that passes uncancelled enters the
  // rotation as zero, which rotates to exactly zero, so no select is needed
  // in front of the subtraction at C6.
  // S >> 9 fits 24 bits when the bits of S from bit 32 up all equal the sign
  function automatic logic signed [23:0] saturate_24(input logic signed [SUM_WIDTH-1:0] value);
    logic [SUM_WIDTH-33:0] top;
    top = value[SUM_WIDTH-1:32];
    if (top == '0 || top == '1) begin
      return value[32:9];
    end
    return value[SUM_WIDTH-1] ? 24'sh800000 : 24'sh7fffff;
  endfunction

  logic signed [23:0] truncated_i;
  logic signed [23:0] truncated_q;
  logic signed [23:0] sum_i_c4;
  logic signed [23:0] sum_q_c4;
  logic signed [24:0] sum_iq_c4;

  assign truncated_i = saturate_24(sum_i_c3);
  assign truncated_q = saturate_24(sum_q_c3);

  always_ff @(posedge clk) begin
    if (cancel_pipe[3]) begin
      sum_i_c4 <= truncated_i;
      sum_q_c4 <= truncated_q;
      sum_iq_c4 <= 25'(truncated_i) + 25'(truncated_q);
    end else begin
      sum_i_c4 <= '0;
      sum_q_c4 <= '0;
      sum_iq_c4 <= '0;
    end
  end

  // Rotation, C4 to C6
  logic signed [ROTATED_WIDTH-1:0] rotated_i;
  logic signed [ROTATED_WIDTH-1:0] rotated_q;

  clic_complex_multiply #(
    .A_WIDTH(24),
    .B_WIDTH(16)
  ) u_rotation (
    .clk(clk),
    .a_i(sum_i_c4),
    .a_q(sum_q_c4),
    .a_sum(sum_iq_c4),
    .b_i(rotation_cos),
    .b_sum(rotation_sum),
    .b_difference(rotation_difference),
    .p_i(rotated_i),
    .p_q(rotated_q)
  );

  // Subtract and round, C6 to C7
  logic signed [ROTATED_WIDTH-15:0]   estimate_i;
  logic signed [ROTATED_WIDTH-15:0]   estimate_q;
  logic signed [DIFFERENCE_WIDTH-1:0] difference_i;
  logic signed [DIFFERENCE_WIDTH-1:0] difference_q;

  assign estimate_i = rotated_i[ROTATED_WIDTH-1:14];
  assign estimate_q = rotated_q[ROTATED_WIDTH-1:14];

  // The low four bits of y << 4 are zero, so the rounding constant 8 rides in them
  always_ff @(posedge clk) begin
    difference_i <= DIFFERENCE_WIDTH'($signed({y_pipe[6][15:0], 4'b1000})) - DIFFERENCE_WIDTH'(estimate_i);
    difference_q <= DIFFERENCE_WIDTH'($signed({y_pipe[6][31:16], 4'b1000})) - DIFFERENCE_WIDTH'(estimate_q);
  end

  // Saturate to 16 bits, C7 to the output register
  function automatic logic [15:0] saturate_16(input logic signed [DIFFERENCE_WIDTH-1:0] value);
    logic [DIFFERENCE_WIDTH-20:0] top;
    top = value[DIFFERENCE_WIDTH-1:19];
    if (top == '0 || top == '1) begin
      return value[19:4];
    end
    return value[DIFFERENCE_WIDTH-1] ? 16'h8000 : 16'h7fff;
  endfunction

  always_ff @(posedge clk) begin
    out_data <= {saturate_16(difference_q), saturate_16(difference_i)};
  end

endmodule
