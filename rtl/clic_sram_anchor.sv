// Anchor SRAM, fakeram7_2048x39 behind input registers
module clic_sram_anchor (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        access,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  logic        access_q;
  logic        write_q;
  logic [10:0] address_q;
  logic [38:0] write_data_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      access_q <= access;
      write_q <= write;
    end
    address_q <= address;
    write_data_q <= write_data;
  end

  fakeram7_2048x39 u_macro (
    .clk(clk),
    .ce_in(access_q),
    .we_in(write_q),
    .addr_in(address_q),
    .wd_in(write_data_q),
    .rd_out(read_data)
  );

endmodule
