# Sign-off configuration of clic, as built by the ORFS flow in flow/

include = "signoff/clic.limits.toml"
design = "design.json"

# About 140,000 cells flat: every tool gets four times its usual time
patience = 4

# The run that is judged: the closing swaps (flow/eco2.tcl, swap phase) on the closing
# ECO's second round (flow/eco2.tcl) on its first round (flow/eco.tcl) on the routed run
# base. -D variant=eco2 judges the second round, -D variant=eco the first, -D
# variant=base the routed run itself.
[vars]
variant = "eco3"

[files]
synth = "build/flow/results/asap7/clic/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/clic/$variant/6_final.odb"
gds = "build/flow/results/asap7/clic/$variant/6_final.gds"

# The ECO may only resize and buffer, on the routed run's outline and pins
[frozen]
start = "build/flow/results/asap7/clic/base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the closing ECO repairs slew, setup and hold on the routed database by resizing cells, swapping threshold-voltage flavours and adding buffers"

# Functional mode first; both hold the scan enable and test mode by case analysis
[[mode]]
name = "func"
sdc = ["constraints/clic.sdc"]
vars = { CLIC_MODE = "func", CLIC_SCAN_EN = "held" }

[[mode]]
name = "shift"
sdc = ["constraints/clic.sdc"]
vars = { CLIC_MODE = "shift", CLIC_SCAN_EN = "held" }

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram_256x128"

# The kit's model of the register file has the wrong ports
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan; the RTL ties scan_out low"


# Crossings between clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "each reset is asserted and released through two-flop synchronizers: rst_n on clk, ring_rst_n on ring_clk and, for the core's configuration receiver, on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_config_send.req", "u_core_config.u_config_receive.ack", "u_core_config.u_status_send.req", "u_ring_node.u_status_receive.ack"]
reason = "four-phase request and acknowledge of the configuration and status transfers, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_config_send.hold", "u_core_config.u_status_send.hold"]
reason = "held from the request until the acknowledge returns, and captured only when the synchronized request rises"

# Bumps: each rail every 50 um, the two rails half a pitch apart, each bump the points
# on its M9 straps under a 16 um pad. Written by flow/bumps.tcl (make bumps) from the
# floorplan of the frozen outline (die 190.94 x 305.64 um) with 2.0 um M9 straps. Run
# it again whenever the power grid moves.
[power]
mode = "func"
sources.VDD = [
  ["M9", 18.960, 5.500], ["M9", 18.960, 7.500], ["M9", 18.960, 9.500], ["M9", 18.960, 11.500], ["M9", 18.960, 13.500], ["M9", 18.960, 15.500], ["M9", 18.960, 17.500], ["M9", 18.960, 19.500], ["M9", 9.360, 5.500], ["M9", 9.360, 7.500], ["M9", 9.360, 9.500], ["M9", 9.360, 11.500], ["M9", 9.360, 13.500], ["M9", 9.360, 15.500], ["M9", 9.360, 17.500], ["M9", 9.360, 19.500],
  ["M9", 18.960, 55.500], ["M9", 18.960, 57.500], ["M9", 18.960, 59.500], ["M9", 18.960, 61.500], ["M9", 18.960, 63.500], ["M9", 18.960, 65.500], ["M9", 18.960, 67.500], ["M9", 18.960, 69.500], ["M9", 9.360, 55.500], ["M9", 9.360, 57.500], ["M9", 9.360, 59.500], ["M9", 9.360, 61.500], ["M9", 9.360, 63.500], ["M9", 9.360, 65.500], ["M9", 9.360, 67.500], ["M9", 9.360, 69.500],
  ["M9", 18.960, 105.500], ["M9", 18.960, 107.500], ["M9", 18.960, 109.500], ["M9", 18.960, 111.500], ["M9", 18.960, 113.500], ["M9", 18.960, 115.500], ["M9", 18.960, 117.500], ["M9", 18.960, 119.500], ["M9", 9.360, 105.500], ["M9", 9.360, 107.500], ["M9", 9.360, 109.500], ["M9", 9.360, 111.500], ["M9", 9.360, 113.500], ["M9", 9.360, 115.500], ["M9", 9.360, 117.500], ["M9", 9.360, 119.500],
  ["M9", 18.960, 155.500], ["M9", 18.960, 157.500], ["M9", 18.960, 159.500], ["M9", 18.960, 161.500], ["M9", 18.960, 163.500], ["M9", 18.960, 165.500], ["M9", 18.960, 167.500], ["M9", 18.960, 169.500], ["M9", 9.360, 155.500], ["M9", 9.360, 157.500], ["M9", 9.360, 159.500], ["M9", 9.360, 161.500], ["M9", 9.360, 163.500], ["M9", 9.360, 165.500], ["M9", 9.360, 167.500], ["M9", 9.360, 169.500],
  ["M9", 18.960, 205.500], ["M9", 18.960, 207.500], ["M9", 18.960, 209.500], ["M9", 18.960, 211.500], ["M9", 18.960, 213.500], ["M9", 18.960, 215.500], ["M9", 18.960, 217.500], ["M9", 18.960, 219.500], ["M9", 9.360, 205.500], ["M9", 9.360, 207.500], ["M9", 9.360, 209.500], ["M9", 9.360, 211.500], ["M9", 9.360, 213.500], ["M9", 9.360, 215.500], ["M9", 9.360, 217.500], ["M9", 9.360, 219.500],
  ["M9", 18.960, 255.500], ["M9", 18.960, 257.500], ["M9", 18.960, 259.500], ["M9", 18.960, 261.500], ["M9", 18.960, 263.500], ["M9", 18.960, 265.500], ["M9", 18.960, 267.500], ["M9", 18.960, 269.500], ["M9", 9.360, 255.500], ["M9", 9.360, 257.500], ["M9", 9.360, 259.500], ["M9", 9.360, 261.500], ["M9", 9.360, 263.500], ["M9", 9.360, 265.500], ["M9", 9.360, 267.500], ["M9", 9.360, 269.500],
  ["M9", 66.960, 5.500], ["M9", 66.960, 7.500], ["M9", 66.960, 9.500], ["M9", 66.960, 11.500], ["M9", 66.960, 13.500], ["M9", 66.960, 15.500], ["M9", 66.960, 17.500], ["M9", 66.960, 19.500], ["M9", 57.360, 5.500], ["M9", 57.360, 7.500], ["M9", 57.360, 9.500], ["M9", 57.360, 11.500], ["M9", 57.360, 13.500], ["M9", 57.360, 15.500], ["M9", 57.360, 17.500], ["M9", 57.360, 19.500],
  ["M9", 66.960, 55.500], ["M9", 66.960, 57.500], ["M9", 66.960, 59.500], ["M9", 66.960, 61.500], ["M9", 66.960, 63.500], ["M9", 66.960, 65.500], ["M9", 66.960, 67.500], ["M9", 66.960, 69.500], ["M9", 57.360, 55.500], ["M9", 57.360, 57.500], ["M9", 57.360, 59.500], ["M9", 57.360, 61.500], ["M9", 57.360, 63.500], ["M9", 57.360, 65.500], ["M9", 57.360, 67.500], ["M9", 57.360, 69.500],
  ["M9", 66.960, 105.500], ["M9", 66.960, 107.500], ["M9", 66.960, 109.500], ["M9", 66.960, 111.500], ["M9", 66.960, 113.500], ["M9", 66.960, 115.500], ["M9", 66.960, 117.500], ["M9", 66.960, 119.500], ["M9", 57.360, 105.500], ["M9", 57.360, 107.500], ["M9", 57.360, 109.500], ["M9", 57.360, 111.500], ["M9", 57.360, 113.500], ["M9", 57.360, 115.500], ["M9", 57.360, 117.500], ["M9", 57.360, 119.500],
  ["M9", 66.960, 155.500], ["M9", 66.960, 157.500], ["M9", 66.960, 159.500], ["M9", 66.960, 161.500], ["M9", 66.960, 163.500], ["M9", 66.960, 165.500], ["M9", 66.960, 167.500], ["M9", 66.960, 169.500], ["M9", 57.360, 155.500], ["M9", 57.360, 157.500], ["M9", 57.360, 159.500], ["M9", 57.360, 161.500], ["M9", 57.360, 163.500], ["M9", 57.360, 165.500], ["M9", 57.360, 167.500], ["M9", 57.360, 169.500],
  ["M9", 66.960, 205.500], ["M9", 66.960, 207.500], ["M9", 66.960, 209.500], ["M9", 66.960, 211.500], ["M9", 66.960, 213.500], ["M9", 66.960, 215.500], ["M9", 66.960, 217.500], ["M9", 66.960, 219.500], ["M9", 57.360, 205.500], ["M9", 57.360, 207.500], ["M9", 57.360, 209.500], ["M9", 57.360, 211.500], ["M9", 57.360, 213.500], ["M9", 57.360, 215.500], ["M9", 57.360, 217.500], ["M9", 57.360, 219.500],
  ["M9", 66.960, 255.500], ["M9", 66.960, 257.500], ["M9", 66.960, 259.500], ["M9", 66.960, 261.500], ["M9", 66.960, 263.500], ["M9", 66.960, 265.500], ["M9", 66.960, 267.500], ["M9", 66.960, 269.500], ["M9", 57.360, 255.500], ["M9", 57.360, 257.500], ["M9", 57.360, 259.500], ["M9", 57.360, 261.500], ["M9", 57.360, 263.500], ["M9", 57.360, 265.500], ["M9", 57.360, 267.500], ["M9", 57.360, 269.500],
  ["M9", 114.960, 5.500], ["M9", 114.960, 7.500], ["M9", 114.960, 9.500], ["M9", 114.960, 11.500], ["M9", 114.960, 13.500], ["M9", 114.960, 15.500], ["M9", 114.960, 17.500], ["M9", 114.960, 19.500], ["M9", 105.360, 5.500], ["M9", 105.360, 7.500], ["M9", 105.360, 9.500], ["M9", 105.360, 11.500], ["M9", 105.360, 13.500], ["M9", 105.360, 15.500], ["M9", 105.360, 17.500], ["M9", 105.360, 19.500],
  ["M9", 114.960, 55.500], ["M9", 114.960, 57.500], ["M9", 114.960, 59.500], ["M9", 114.960, 61.500], ["M9", 114.960, 63.500], ["M9", 114.960, 65.500], ["M9", 114.960, 67.500], ["M9", 114.960, 69.500], ["M9", 105.360, 55.500], ["M9", 105.360, 57.500], ["M9", 105.360, 59.500], ["M9", 105.360, 61.500], ["M9", 105.360, 63.500], ["M9", 105.360, 65.500], ["M9", 105.360, 67.500], ["M9", 105.360, 69.500],
  ["M9", 114.960, 105.500], ["M9", 114.960, 107.500], ["M9", 114.960, 109.500], ["M9", 114.960, 111.500], ["M9", 114.960, 113.500], ["M9", 114.960, 115.500], ["M9", 114.960, 117.500], ["M9", 114.960, 119.500], ["M9", 105.360, 105.500], ["M9", 105.360, 107.500], ["M9", 105.360, 109.500], ["M9", 105.360, 111.500], ["M9", 105.360, 113.500], ["M9", 105.360, 115.500], ["M9", 105.360, 117.500], ["M9", 105.360, 119.500],
  ["M9", 114.960, 155.500], ["M9", 114.960, 157.500], ["M9", 114.960, 159.500], ["M9", 114.960, 161.500], ["M9", 114.960, 163.500], ["M9", 114.960, 165.500], ["M9", 114.960, 167.500], ["M9", 114.960, 169.500], ["M9", 105.360, 155.500], ["M9", 105.360, 157.500], ["M9", 105.360, 159.500], ["M9", 105.360, 161.500], ["M9", 105.360, 163.500], ["M9", 105.360, 165.500], ["M9", 105.360, 167.500], ["M9", 105.360, 169.500],
  ["M9", 114.960, 205.500], ["M9", 114.960, 207.500], ["M9", 114.960, 209.500], ["M9", 114.960, 211.500], ["M9", 114.960, 213.500], ["M9", 114.960, 215.500], ["M9", 114.960, 217.500], ["M9", 114.960, 219.500], ["M9", 105.360, 205.500], ["M9", 105.360, 207.500], ["M9", 105.360, 209.500], ["M9", 105.360, 211.500], ["M9", 105.360, 213.500], ["M9", 105.360, 215.500], ["M9", 105.360, 217.500], ["M9", 105.360, 219.500],
  ["M9", 114.960, 255.500], ["M9", 114.960, 257.500], ["M9", 114.960, 259.500], ["M9", 114.960, 261.500], ["M9", 114.960, 263.500], ["M9", 114.960, 265.500], ["M9", 114.960, 267.500], ["M9", 114.960, 269.500], ["M9", 105.360, 255.500], ["M9", 105.360, 257.500], ["M9", 105.360, 259.500], ["M9", 105.360, 261.500], ["M9", 105.360, 263.500], ["M9", 105.360, 265.500], ["M9", 105.360, 267.500], ["M9", 105.360, 269.500],
  ["M9", 162.960, 5.500], ["M9", 162.960, 7.500], ["M9", 162.960, 9.500], ["M9", 162.960, 11.500], ["M9", 162.960, 13.500], ["M9", 162.960, 15.500], ["M9", 162.960, 17.500], ["M9", 162.960, 19.500],
  ["M9", 162.960, 55.500], ["M9", 162.960, 57.500], ["M9", 162.960, 59.500], ["M9", 162.960, 61.500], ["M9", 162.960, 63.500], ["M9", 162.960, 65.500], ["M9", 162.960, 67.500], ["M9", 162.960, 69.500],
  ["M9", 162.960, 105.500], ["M9", 162.960, 107.500], ["M9", 162.960, 109.500], ["M9", 162.960, 111.500], ["M9", 162.960, 113.500], ["M9", 162.960, 115.500], ["M9", 162.960, 117.500], ["M9", 162.960, 119.500],
  ["M9", 162.960, 155.500], ["M9", 162.960, 157.500], ["M9", 162.960, 159.500], ["M9", 162.960, 161.500], ["M9", 162.960, 163.500], ["M9", 162.960, 165.500], ["M9", 162.960, 167.500], ["M9", 162.960, 169.500],
  ["M9", 162.960, 205.500], ["M9", 162.960, 207.500], ["M9", 162.960, 209.500], ["M9", 162.960, 211.500], ["M9", 162.960, 213.500], ["M9", 162.960, 215.500], ["M9", 162.960, 217.500], ["M9", 162.960, 219.500],
  ["M9", 162.960, 255.500], ["M9", 162.960, 257.500], ["M9", 162.960, 259.500], ["M9", 162.960, 261.500], ["M9", 162.960, 263.500], ["M9", 162.960, 265.500], ["M9", 162.960, 267.500], ["M9", 162.960, 269.500],
]
sources.VSS = [
  ["M9", 42.960, 30.500], ["M9", 42.960, 32.500], ["M9", 42.960, 34.500], ["M9", 42.960, 36.500], ["M9", 42.960, 38.500], ["M9", 42.960, 40.500], ["M9", 42.960, 42.500], ["M9", 42.960, 44.500], ["M9", 33.360, 30.500], ["M9", 33.360, 32.500], ["M9", 33.360, 34.500], ["M9", 33.360, 36.500], ["M9", 33.360, 38.500], ["M9", 33.360, 40.500], ["M9", 33.360, 42.500], ["M9", 33.360, 44.500],
  ["M9", 42.960, 80.500], ["M9", 42.960, 82.500], ["M9", 42.960, 84.500], ["M9", 42.960, 86.500], ["M9", 42.960, 88.500], ["M9", 42.960, 90.500], ["M9", 42.960, 92.500], ["M9", 42.960, 94.500], ["M9", 33.360, 80.500], ["M9", 33.360, 82.500], ["M9", 33.360, 84.500], ["M9", 33.360, 86.500], ["M9", 33.360, 88.500], ["M9", 33.360, 90.500], ["M9", 33.360, 92.500], ["M9", 33.360, 94.500],
  ["M9", 42.960, 130.500], ["M9", 42.960, 132.500], ["M9", 42.960, 134.500], ["M9", 42.960, 136.500], ["M9", 42.960, 138.500], ["M9", 42.960, 140.500], ["M9", 42.960, 142.500], ["M9", 42.960, 144.500], ["M9", 33.360, 130.500], ["M9", 33.360, 132.500], ["M9", 33.360, 134.500], ["M9", 33.360, 136.500], ["M9", 33.360, 138.500], ["M9", 33.360, 140.500], ["M9", 33.360, 142.500], ["M9", 33.360, 144.500],
  ["M9", 42.960, 180.500], ["M9", 42.960, 182.500], ["M9", 42.960, 184.500], ["M9", 42.960, 186.500], ["M9", 42.960, 188.500], ["M9", 42.960, 190.500], ["M9", 42.960, 192.500], ["M9", 42.960, 194.500], ["M9", 33.360, 180.500], ["M9", 33.360, 182.500], ["M9", 33.360, 184.500], ["M9", 33.360, 186.500], ["M9", 33.360, 188.500], ["M9", 33.360, 190.500], ["M9", 33.360, 192.500], ["M9", 33.360, 194.500],
  ["M9", 42.960, 230.500], ["M9", 42.960, 232.500], ["M9", 42.960, 234.500], ["M9", 42.960, 236.500], ["M9", 42.960, 238.500], ["M9", 42.960, 240.500], ["M9", 42.960, 242.500], ["M9", 42.960, 244.500], ["M9", 33.360, 230.500], ["M9", 33.360, 232.500], ["M9", 33.360, 234.500], ["M9", 33.360, 236.500], ["M9", 33.360, 238.500], ["M9", 33.360, 240.500], ["M9", 33.360, 242.500], ["M9", 33.360, 244.500],
  ["M9", 42.960, 280.500], ["M9", 42.960, 282.500], ["M9", 42.960, 284.500], ["M9", 42.960, 286.500], ["M9", 42.960, 288.500], ["M9", 42.960, 290.500], ["M9", 42.960, 292.500], ["M9", 42.960, 294.500], ["M9", 33.360, 280.500], ["M9", 33.360, 282.500], ["M9", 33.360, 284.500], ["M9", 33.360, 286.500], ["M9", 33.360, 288.500], ["M9", 33.360, 290.500], ["M9", 33.360, 292.500], ["M9", 33.360, 294.500],
  ["M9", 90.960, 30.500], ["M9", 90.960, 32.500], ["M9", 90.960, 34.500], ["M9", 90.960, 36.500], ["M9", 90.960, 38.500], ["M9", 90.960, 40.500], ["M9", 90.960, 42.500], ["M9", 90.960, 44.500], ["M9", 81.360, 30.500], ["M9", 81.360, 32.500], ["M9", 81.360, 34.500], ["M9", 81.360, 36.500], ["M9", 81.360, 38.500], ["M9", 81.360, 40.500], ["M9", 81.360, 42.500], ["M9", 81.360, 44.500],
  ["M9", 90.960, 80.500], ["M9", 90.960, 82.500], ["M9", 90.960, 84.500], ["M9", 90.960, 86.500], ["M9", 90.960, 88.500], ["M9", 90.960, 90.500], ["M9", 90.960, 92.500], ["M9", 90.960, 94.500], ["M9", 81.360, 80.500], ["M9", 81.360, 82.500], ["M9", 81.360, 84.500], ["M9", 81.360, 86.500], ["M9", 81.360, 88.500], ["M9", 81.360, 90.500], ["M9", 81.360, 92.500], ["M9", 81.360, 94.500],
  ["M9", 90.960, 130.500], ["M9", 90.960, 132.500], ["M9", 90.960, 134.500], ["M9", 90.960, 136.500], ["M9", 90.960, 138.500], ["M9", 90.960, 140.500], ["M9", 90.960, 142.500], ["M9", 90.960, 144.500], ["M9", 81.360, 130.500], ["M9", 81.360, 132.500], ["M9", 81.360, 134.500], ["M9", 81.360, 136.500], ["M9", 81.360, 138.500], ["M9", 81.360, 140.500], ["M9", 81.360, 142.500], ["M9", 81.360, 144.500],
  ["M9", 90.960, 180.500], ["M9", 90.960, 182.500], ["M9", 90.960, 184.500], ["M9", 90.960, 186.500], ["M9", 90.960, 188.500], ["M9", 90.960, 190.500], ["M9", 90.960, 192.500], ["M9", 90.960, 194.500], ["M9", 81.360, 180.500], ["M9", 81.360, 182.500], ["M9", 81.360, 184.500], ["M9", 81.360, 186.500], ["M9", 81.360, 188.500], ["M9", 81.360, 190.500], ["M9", 81.360, 192.500], ["M9", 81.360, 194.500],
  ["M9", 90.960, 230.500], ["M9", 90.960, 232.500], ["M9", 90.960, 234.500], ["M9", 90.960, 236.500], ["M9", 90.960, 238.500], ["M9", 90.960, 240.500], ["M9", 90.960, 242.500], ["M9", 90.960, 244.500], ["M9", 81.360, 230.500], ["M9", 81.360, 232.500], ["M9", 81.360, 234.500], ["M9", 81.360, 236.500], ["M9", 81.360, 238.500], ["M9", 81.360, 240.500], ["M9", 81.360, 242.500], ["M9", 81.360, 244.500],
  ["M9", 90.960, 280.500], ["M9", 90.960, 282.500], ["M9", 90.960, 284.500], ["M9", 90.960, 286.500], ["M9", 90.960, 288.500], ["M9", 90.960, 290.500], ["M9", 90.960, 292.500], ["M9", 90.960, 294.500], ["M9", 81.360, 280.500], ["M9", 81.360, 282.500], ["M9", 81.360, 284.500], ["M9", 81.360, 286.500], ["M9", 81.360, 288.500], ["M9", 81.360, 290.500], ["M9", 81.360, 292.500], ["M9", 81.360, 294.500],
  ["M9", 138.960, 30.500], ["M9", 138.960, 32.500], ["M9", 138.960, 34.500], ["M9", 138.960, 36.500], ["M9", 138.960, 38.500], ["M9", 138.960, 40.500], ["M9", 138.960, 42.500], ["M9", 138.960, 44.500],
  ["M9", 138.960, 80.500], ["M9", 138.960, 82.500], ["M9", 138.960, 84.500], ["M9", 138.960, 86.500], ["M9", 138.960, 88.500], ["M9", 138.960, 90.500], ["M9", 138.960, 92.500], ["M9", 138.960, 94.500],
  ["M9", 138.960, 130.500], ["M9", 138.960, 132.500], ["M9", 138.960, 134.500], ["M9", 138.960, 136.500], ["M9", 138.960, 138.500], ["M9", 138.960, 140.500], ["M9", 138.960, 142.500], ["M9", 138.960, 144.500],
  ["M9", 138.960, 180.500], ["M9", 138.960, 182.500], ["M9", 138.960, 184.500], ["M9", 138.960, 186.500], ["M9", 138.960, 188.500], ["M9", 138.960, 190.500], ["M9", 138.960, 192.500], ["M9", 138.960, 194.500],
  ["M9", 138.960, 230.500], ["M9", 138.960, 232.500], ["M9", 138.960, 234.500], ["M9", 138.960, 236.500], ["M9", 138.960, 238.500], ["M9", 138.960, 240.500], ["M9", 138.960, 242.500], ["M9", 138.960, 244.500],
  ["M9", 138.960, 280.500], ["M9", 138.960, 282.500], ["M9", 138.960, 284.500], ["M9", 138.960, 286.500], ["M9", 138.960, 288.500], ["M9", 138.960, 290.500], ["M9", 138.960, 292.500], ["M9", 138.960, 294.500],
  ["M9", 186.960, 30.500], ["M9", 186.960, 32.500], ["M9", 186.960, 34.500], ["M9", 186.960, 36.500], ["M9", 186.960, 38.500], ["M9", 186.960, 40.500], ["M9", 186.960, 42.500], ["M9", 186.960, 44.500],
  ["M9", 186.960, 80.500], ["M9", 186.960, 82.500], ["M9", 186.960, 84.500], ["M9", 186.960, 86.500], ["M9", 186.960, 88.500], ["M9", 186.960, 90.500], ["M9", 186.960, 92.500], ["M9", 186.960, 94.500],
  ["M9", 186.960, 130.500], ["M9", 186.960, 132.500], ["M9", 186.960, 134.500], ["M9", 186.960, 136.500], ["M9", 186.960, 138.500], ["M9", 186.960, 140.500], ["M9", 186.960, 142.500], ["M9", 186.960, 144.500],
  ["M9", 186.960, 180.500], ["M9", 186.960, 182.500], ["M9", 186.960, 184.500], ["M9", 186.960, 186.500], ["M9", 186.960, 188.500], ["M9", 186.960, 190.500], ["M9", 186.960, 192.500], ["M9", 186.960, 194.500],
  ["M9", 186.960, 230.500], ["M9", 186.960, 232.500], ["M9", 186.960, 234.500], ["M9", 186.960, 236.500], ["M9", 186.960, 238.500], ["M9", 186.960, 240.500], ["M9", 186.960, 242.500], ["M9", 186.960, 244.500],
  ["M9", 186.960, 280.500], ["M9", 186.960, 282.500], ["M9", 186.960, 284.500], ["M9", 186.960, 286.500], ["M9", 186.960, 288.500], ["M9", 186.960, 290.500], ["M9", 186.960, 292.500], ["M9", 186.960, 294.500],
]
