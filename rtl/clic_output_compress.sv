// Carry-save tree of 3:2 compressors, ROWS operands to a sum and a carry vector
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

  // Level l's rows, packed, with level 0 the inputs
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    logic [COUNT*WIDTH-1:0] operands;

    if (level == 0) begin : g_input
      assign operands = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int PREVIOUS_GROUPS = PREVIOUS / 3;

      logic [PREVIOUS*WIDTH-1:0] previous;

      assign previous = g_level[level-1].operands;

      for (genvar g = 0; g < PREVIOUS_GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-1:0] majority;

        assign x = previous[(3*g)*WIDTH +: WIDTH];
        assign y = previous[(3*g+1)*WIDTH +: WIDTH];
        assign z = previous[(3*g+2)*WIDTH +: WIDTH];
        assign majority = (x & y) | (x & z) | (y & z);
        assign operands[(2*g)*WIDTH +: WIDTH] = x ^ y ^ z;
        assign operands[(2*g+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar r = 3 * PREVIOUS_GROUPS; r < PREVIOUS; r++) begin : g_pass
        assign operands[(2*PREVIOUS_GROUPS+r-3*PREVIOUS_GROUPS)*WIDTH +: WIDTH] = previous[r*WIDTH +: WIDTH];
      end
    end
  end

  assign sum = g_level[LEVELS].operands[WIDTH-1:0];

  if (ROWS > 1) begin : g_carry
    assign carry = g_level[LEVELS].operands[2*WIDTH-1:WIDTH];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
