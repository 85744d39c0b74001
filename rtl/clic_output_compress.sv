// Carry-save tree of 3:2 compressors, ROWS operands to a sum and a carry vector
// whose total equals the operands' total modulo 2^WIDTH
module clic_output_compress #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] stage [LEVELS+1][ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign stage[0][r] = rows[r*WIDTH +: WIDTH];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(level + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;

      assign x = stage[level][3*g];
      assign y = stage[level][3*g+1];
      assign z = stage[level][3*g+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign stage[level+1][2*g] = x ^ y ^ z;
      assign stage[level+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign stage[level+1][2*GROUPS+r-3*GROUPS] = stage[level][r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_unused
      assign stage[level+1][r] = '0;
    end
  end

  assign sum = stage[LEVELS][0];

  if (ROWS > 1) begin : g_carry
    assign carry = stage[LEVELS][1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
