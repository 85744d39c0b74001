# clic: cross-link interference canceller

`clic` removes a neighboring gNB's downlink from our uplink subband in SBFD
slots. It rebuilds the neighbor's transmit grid from the exchanged schedule and
coded bits, estimates each layer's channel to each of our 32 antennas from the
neighbor's DMRS, and subtracts the reconstruction from the received grid, two
antenna REs per cycle at 1.0 GHz. It is one flat ASAP7 block with eight SRAM
macros at `NUM_LAYERS` = 4, or six at the chosen `NUM_LAYERS` = 2.

The specification is [doc/plan.rst](doc/plan.rst), the ports, exchange record
and registers are in [doc/interface.rst](doc/interface.rst), the RTL units in
[doc/units.rst](doc/units.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and notes for the chip team in
[doc/integration.rst](doc/integration.rst).

![placed layout](runs/placed.png)

## Targets and measured results

| target | limit | measured | run | commit |
|---|---|---|---|---|
| bench: every RE the same latency | spread 0, at most 72 cycles | 71 cycles on every RE of all ten runs | `make bench` | see runs/README.rst |
| bench: throughput | 24,576 cycles per 32-antenna symbol | 24,576 | `make bench`, `+test=workload` | see runs/README.rst |
| bench against the model | bit-exact | ten of ten runs pass | `make bench` | see runs/README.rst |
| coverage | 90% of lines and branches | passed (signoff `coverage`) | `make bench-mutants` | see runs/README.rst |
| mutants | 26 of 30, 14 of 20 in control | passed, 8 survivors listed in tb/pending | `make bench-mutants` | see runs/README.rst |
| synthesized size | about 50,000 cells, ceiling 100,000 × 1.5 | 137,986 cells at two layers (estimate of the first synthesis) | runs/synth-layers.rst | see runs/README.rst |
| approved cells, SLVT share | 0 outside, at most 25% | 0 outside, 11.7% SLVT (synthesis) | runs/synth-layers.rst | see runs/README.rst |
| placed setup slack at SS | within 5% of the period (WNS ≥ −50 ps) | open, see runs/ | runs/README.rst | |
| routed, signed off | SIGNOFF PASS | not reached: the design is placed only | | |

The design is not signed off. What is open stands in `signoff/pending`,
`tb/pending` and runs/README.rst. Timing figures through the SRAM macros rest
on their typical-only views and are estimates.

## Use

The tools come with the machine: OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, OpenROAD, and the `signoff` command, which
is the project's sign-off. Python 3.11 needs numpy and pytest.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs the Python packages, then `make ci` |
| `make ci` | model tests, the cell-list check on a bad netlist, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | the bench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, power grid, scan and global placement |

`build/` holds every result and can be a link to a cache folder.
