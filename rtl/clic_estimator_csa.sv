// Carry-save reduction of a set of rows to fewer rows with the same sum modulo 2^WIDTH
module clic_estimator_csa #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS*WIDTH-1:0]     rows,
  output logic [OUT_ROWS*WIDTH-1:0] reduced
);

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int i = 0; i < level; i++) begin
      if (count > OUT_ROWS) begin
        count = count - count / 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUT_ROWS) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();
  localparam int FINAL_ROWS = rows_at(LEVELS);

  // Wallace levels of 3:2 compressors on whole rows
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] current [COUNT];
    logic [WIDTH-1:0] next [COUNT-GROUPS];

    for (genvar r = 0; r < COUNT; r++) begin : g_current
      if (l == 0) begin : g_first
        assign current[r] = rows[r*WIDTH +: WIDTH];
      end else begin : g_later
        assign current[r] = g_level[l-1].next[r];
      end
    end

    for (genvar t = 0; t < GROUPS; t++) begin : g_compress
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = current[3*t];
      assign b = current[3*t+1];
      assign c = current[3*t+2];
      assign next[2*t] = a ^ b ^ c;
      assign next[2*t+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign next[r-GROUPS] = current[r];
    end
  end

  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_output
    if (r >= FINAL_ROWS) begin : g_zero
      assign reduced[r*WIDTH +: WIDTH] = '0;
    end else if (LEVELS == 0) begin : g_direct
      assign reduced[r*WIDTH +: WIDTH] = rows[r*WIDTH +: WIDTH];
    end else begin : g_row
      assign reduced[r*WIDTH +: WIDTH] = g_level[LEVELS-1].next[r];
    end
  end

endmodule
