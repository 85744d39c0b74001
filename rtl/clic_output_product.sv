// Signed product plus a constant in carry-save form, Baugh-Wooley rows into a 3:2 tree
module clic_output_product #(
  parameter int A_WIDTH = 8,
  parameter int B_WIDTH = 8,
  parameter int OFFSET = 0
) (
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] sum,
  output logic [A_WIDTH+B_WIDTH-1:0] carry
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;

  // Rows that touch exactly one sign bit enter inverted, and a constant row
  // 2^(A-1) + 2^(B-1) + 2^(A+B-1) replaces their sign extension. OFFSET rides
  // in the same row.
  logic [(B_WIDTH+1)*WIDTH-1:0] rows;

  for (genvar j = 0; j < B_WIDTH; j++) begin : g_row
    logic [A_WIDTH-1:0] partial;

    for (genvar i = 0; i < A_WIDTH; i++) begin : g_bit
      if ((i == A_WIDTH - 1) != (j == B_WIDTH - 1)) begin : g_inverted
        assign partial[i] = !(a[i] && b[j]);
      end else begin : g_plain
        assign partial[i] = a[i] && b[j];
      end
    end

    assign rows[j*WIDTH +: WIDTH] = WIDTH'(partial) << j;
  end

  assign rows[B_WIDTH*WIDTH +: WIDTH] = (WIDTH'(1) << (A_WIDTH - 1)) + (WIDTH'(1) << (B_WIDTH - 1)) + (WIDTH'(1) << (WIDTH - 1)) + WIDTH'(OFFSET);

  clic_output_compress #(
    .ROWS(B_WIDTH + 1),
    .WIDTH(WIDTH)
  ) u_compress (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
