// Kit clock-gate cell for RTL simulation, a latch open while CLK is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA || SE;

  assign GCLK = CLK && enable_latch;

endmodule
