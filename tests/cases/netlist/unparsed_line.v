// Netlist with a statement the netlist reader must reject
module clic (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [7:0] scan_in;
 output [7:0] scan_out;

 wire chain_q;

 SDFHx1_ASAP7_75t_R \chain_q$_DFF_P_  (.CLK(clk),
    .QN(chain_q),
    .D(scan_in[1]),
    .SE(scan_en),
    .SI(scan_in[0]));
 assign scan_out[0] = chain_q & scan_en;
endmodule
