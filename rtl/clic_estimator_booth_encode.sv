// Radix-4 Booth digits of a two's complement multiplier
module clic_estimator_booth_encode #(
  parameter int MULTIPLIER_WIDTH = 16,
  localparam int DIGITS = MULTIPLIER_WIDTH / 2
) (
  input  logic [MULTIPLIER_WIDTH-1:0] multiplier,
  input  logic                        negate,
  output logic [DIGITS-1:0]           one,
  output logic [DIGITS-1:0]           two,
  output logic [DIGITS-1:0]           minus
);

  logic [MULTIPLIER_WIDTH:0] bits;

  assign bits = {multiplier, 1'b0};

  // Digit i is -2*b[2i+1] + b[2i] + b[2i-1]
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    assign one[i] = bits[2*i+1] ^ bits[2*i];
    assign two[i] = (bits[2*i+2] & ~bits[2*i+1] & ~bits[2*i]) | (~bits[2*i+2] & bits[2*i+1] & bits[2*i]);
    assign minus[i] = (bits[2*i+2] ^ negate) & (one[i] | two[i]);
  end

endmodule
