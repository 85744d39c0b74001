// Radix-4 Booth partial-product rows of a two's complement product, modulo 2^WIDTH
module clic_estimator_booth #(
  parameter int MULTIPLIER_WIDTH = 16,
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int WIDTH = 34,
  localparam int DIGITS = MULTIPLIER_WIDTH / 2,
  localparam int ROWS = DIGITS + 1
) (
  input  logic [MULTIPLIER_WIDTH-1:0]   multiplier,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic                          negate,
  output logic [ROWS*WIDTH-1:0]         rows,
  output logic [WIDTH-1:0]              offset
);

  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] minus;

  clic_estimator_booth_encode #(
    .MULTIPLIER_WIDTH(MULTIPLIER_WIDTH)
  ) u_encode (
    .multiplier(multiplier),
    .negate(negate),
    .one(one),
    .two(two),
    .minus(minus)
  );

  clic_estimator_booth_rows #(
    .DIGITS(DIGITS),
    .MULTIPLICAND_WIDTH(MULTIPLICAND_WIDTH),
    .WIDTH(WIDTH)
  ) u_rows (
    .one(one),
    .two(two),
    .minus(minus),
    .multiplicand(multiplicand),
    .rows(rows),
    .offset(offset)
  );

endmodule
