// Simulation model of the fakeram7_2048x39 macro, on its Liberty pins
// The kit's model ORs a written word into the old one, which only works from a zero start, so
// a write here replaces the word. As in the kit's model, the output is unknown after a cycle
// without ce_in.
module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [38:0]  rd_out;
  input      [10:0]  addr_in;
  input              we_in;
  input      [38:0]  wd_in;
  input              clk;
  input              ce_in;

  reg [38:0] mem [0:2047];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
