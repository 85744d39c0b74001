# Sign-off configuration of clic, as built by the ORFS flow in flow/

include = "signoff/clic.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/clic/base/1_2_yosys.v"
odb = "build/flow/results/asap7/clic/base/6_final.odb"
gds = "build/flow/results/asap7/clic/base/6_final.gds"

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
