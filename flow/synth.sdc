# Clocks for synthesis only; the floorplan reads constraints/clic.sdc in full
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
