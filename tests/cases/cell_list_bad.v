// Netlist with cells off the approved list; scripts/cell_list.py check must fail on it
module cell_list_bad (clk, a, b, c, d, e, f, y, q);
  input clk, a, b, c, d, e, f;
  output y, q;
  wire n1, n2, n3, n4;

  AO222x2_ASAP7_75t_R u_ao222 (.A1(a), .A2(b), .B1(c), .B2(d), .C1(e), .C2(f), .Y(n1));
  NAND2xp5_ASAP7_75t_R u_nand (.A(n1), .B(a), .Y(n2));
  DHLx1_ASAP7_75t_R u_latch (.CLK(clk), .D(n2), .Q(n3));
  DFFHQx4_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .Q(q));
  INVx2_ASAP7_75t_SL u_inv (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R u_buf (.A(n4), .Y(y));
endmodule
