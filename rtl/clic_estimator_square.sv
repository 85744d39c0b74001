// Partial-product rows of the square of a two's complement value, modulo 2^WIDTH
module clic_estimator_square #(
  parameter int VALUE_WIDTH = 18,
  parameter int WIDTH = 36,
  localparam int MAGNITUDE = VALUE_WIDTH - 1,
  localparam int PAIR = MAGNITUDE / 2 + 1,
  localparam int ROWS = PAIR + 2
) (
  input  logic [VALUE_WIDTH-1:0] value,
  output logic [ROWS*WIDTH-1:0]  rows,
  output logic [WIDTH-1:0]       offset
);

  // With value = low - sign * 2^M, the square is low^2 - sign * low * 2^(M+1)
  // + sign * 2^(2M). We write the middle term as sign * ~low * 2^(M+1) plus
  // sign * 2^(M+1), and the last as ~sign * 2^(2M) - 2^(2M), so every row
  // stays inside bits 0 to 2M and the constant -2^(2M) goes to the user.
  localparam int M = MAGNITUDE;

  logic [M-1:0] low;
  logic [M-1:0] low_inverted;
  logic sign;
  logic sign_inverted;
  logic [WIDTH-1:0] triangle [M];

  assign low = value[M-1:0];
  assign low_inverted = ~low;
  assign sign = value[M];
  assign sign_inverted = ~sign;

  // Row i of low^2 holds bit i squared and the doubled cross terms with the bits above it
  for (genvar i = 0; i < M; i++) begin : g_triangle
    logic [WIDTH-1:0] upper;

    assign upper = WIDTH'(low >> (i + 1)) << (2 * i + 2);
    assign triangle[i] = low[i] ? (upper | (WIDTH'(1) << (2 * i))) : '0;
  end

  // Row i spans bits 2i to i+M, so rows i and i+PAIR never overlap
  for (genvar i = 0; i < PAIR; i++) begin : g_fold
    if (i + PAIR < M) begin : g_pair
      assign rows[i*WIDTH +: WIDTH] = triangle[i] | triangle[i+PAIR];
    end else begin : g_single
      assign rows[i*WIDTH +: WIDTH] = triangle[i];
    end
  end

  // Sign terms
  assign rows[PAIR*WIDTH +: WIDTH] = sign ? (WIDTH'(low_inverted) << (M + 1)) : '0;
  assign rows[(PAIR+1)*WIDTH +: WIDTH] = (WIDTH'(sign) << (M + 1)) | (WIDTH'(sign_inverted) << (2 * M));
  assign offset = -(WIDTH'(1) << (2 * M));

endmodule
