# clic: cross-link interference canceller

`clic` removes a neighboring gNB's downlink from our uplink subband in SBFD
slots. It rebuilds the neighbor's transmit grid from the exchanged schedule and
coded bits, estimates each layer's channel to each of our 32 antennas from the
neighbor's DMRS, and subtracts the reconstruction from the received grid, two
antenna REs per cycle at 1.0 GHz. It is one flat ASAP7 block with eight SRAM
macros at `NUM_LAYERS` = 4. The first synthesis chose `NUM_LAYERS` = 2, with six macros.

The specification is [doc/plan.rst](doc/plan.rst), the ports, exchange record
and registers are in [doc/interface.rst](doc/interface.rst), the RTL units in
[doc/units.rst](doc/units.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and notes for the chip team in
[doc/integration.rst](doc/integration.rst).

![placed layout](runs/placed.png)

## Targets and measured results

| target | limit | measured | run (runs/README.rst) | commit |
|---|---|---|---|---|
| bench: one latency for every RE | spread 0, at most 72 cycles | 71 cycles on every RE of all eleven runs | `make bench` | 219f037 |
| bench: throughput | 24,576 cycles per 32-antenna symbol | 24,576 | `make bench`, `+test=workload` | 219f037 |
| bench against the reference model | bit-exact | eleven of eleven runs pass | `make bench` | 219f037 |
| coverage | 90% of lines and branches | pass | signoff `coverage` | e4558af |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | signoff `mutants` | 219f037 |
| synthesized size | about 50,000 cells | 137,986 at two layers, open | layers2 (runs/synth-layers.rst) | fb2afac |
| approved cells, SLVT share | 0 outside, at most 25% | 0 outside, 11.7% SLVT at synthesis | layers2 | fb2afac |
| outline | 1.59 to 1.61 tall, 53% starting utilization | 191.38 x 306.18 um (1.5999), 53.04% | ntd (runs/place-first.rst) | 219f037 |
| placed setup slack at SS | WNS no worse than -50 ps | -2,611 ps before repair (scan_en), -328 ps from registers, open | CI run | 30dd68f |
| placement check | no unconstrained endpoint, no unmatched constraint, legal macros, supplies joined | pass | CI run (runs/place-first.rst) | 48f69c6 |
| routed and signed off | SIGNOFF PASS | not reached: placed only | | |

The design is not signed off. What is open stands in `signoff/pending`,
`tb/pending` and runs/README.rst. Timing figures through the SRAM macros rest
on their typical-only views and are estimates. The layout picture is run
`ntd` after global placement.

## Use

The tools come with the machine: OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, Verilator, OpenROAD, and the `signoff` command, which
is the project's sign-off. Python 3.11 needs numpy and pytest.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs the Python packages, then `make ci` |
| `make ci` | model tests, the cell-list check on a bad netlist, `signoff run --only lock,design,bench,mutants,coverage`, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macros, supplies, floorplan and scan targets, the cell list), and `signoff run --early` on the placed database |
| `make bench` | the bench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, floorplan, power grid, scan and global placement |

`build/` holds every result and can be a link to a cache folder.
