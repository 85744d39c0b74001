// Radix-4 Booth partial-product rows from encoded digits, modulo 2^WIDTH
module clic_estimator_booth_rows #(
  parameter int DIGITS = 8,
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int WIDTH = 34,
  localparam int ROWS = DIGITS + 1
) (
  input  logic [DIGITS-1:0]             one,
  input  logic [DIGITS-1:0]             two,
  input  logic [DIGITS-1:0]             minus,
  input  logic [MULTIPLICAND_WIDTH-1:0] multiplicand,
  output logic [ROWS*WIDTH-1:0]         rows,
  output logic [WIDTH-1:0]              offset
);

  // A row is a signed MULTIPLICAND_WIDTH+1 bit multiple. We flip its sign bit,
  // which adds 2^MULTIPLICAND_WIDTH, and return the sum of those offsets as a
  // constant, so no row needs sign extension. The user adds the constants of
  // all its products as one extra row.
  function automatic logic [WIDTH-1:0] offsets();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * i));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] OFFSETS = offsets();

  logic [MULTIPLICAND_WIDTH:0] single;
  logic [MULTIPLICAND_WIDTH:0] double;
  logic [WIDTH-1:0] correction;

  assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  // A negative row is the complement of its multiple, and the missing +1 goes
  // into the correction row.
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [MULTIPLICAND_WIDTH:0] multiple;
    logic [MULTIPLICAND_WIDTH:0] row;

    assign multiple = one[i] ? single : (two[i] ? double : '0);
    assign row = minus[i] ? ~multiple : multiple;
    assign rows[i*WIDTH +: WIDTH] = WIDTH'({~row[MULTIPLICAND_WIDTH], row[MULTIPLICAND_WIDTH-1:0]}) << (2 * i);
    assign correction[2*i] = minus[i];
    assign correction[2*i+1] = 1'b0;
  end

  assign correction[WIDTH-1:2*DIGITS] = '0;
  assign rows[DIGITS*WIDTH +: WIDTH] = correction;
  assign offset = OFFSETS;

endmodule
