# clic: cross-link interference canceller

`clic` removes a neighboring gNB's downlink from our uplink subband in SBFD
slots. It rebuilds the neighbor's transmit grid from the exchanged schedule and
coded bits, estimates each layer's channel to each of our 32 antennas from the
neighbor's DMRS, and subtracts the reconstruction from the received grid, two
antenna REs per cycle at 1.0 GHz. It is one flat ASAP7 block. The plan allows
`NUM_LAYERS` = 2 to 4 with up to eight SRAM macros; the first synthesis chose
`NUM_LAYERS` = 2, with six macros.

The specification is [doc/plan.rst](doc/plan.rst), the ports, exchange record
and registers are in [doc/interface.rst](doc/interface.rst), the RTL units in
[doc/units.rst](doc/units.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and notes for the chip team in
[doc/integration.rst](doc/integration.rst). The RTL was frozen at commit
`80eb476` (doc/plan.rst, RTL freeze); its one change since is the anchor store's
fix for sweeps cut short by TLAST (`bff97d9`), made for the bench run that failed on it.

![routed layout of run p5 (RTL bff97d9), cells by unit with the power grid left out, drawn by make pictures-of](runs/route.png)

## Targets and measured results

| target | limit | measured | run (runs/README.rst) | commit |
|---|---|---|---|---|
| bench: one latency for every RE | spread 0, at most 72 cycles | 71 cycles on every RE of all twelve runs | `make bench` | 4969df2 |
| bench: throughput | 24,576 cycles per 32-antenna symbol | 24,576 | `make bench`, `+test=workload` | 4969df2 |
| bench against the reference model | bit-exact | twelve of twelve runs pass | `make bench` | 4969df2 |
| gate-level bench on the synthesized and routed netlists | every run from three random starts and all ones | 24 of 24 items pass (signoff `gatesim`, both halves) | base (runs/second-pass.rst) | be4166b |
| coverage | 90% of lines and branches | 98.0% of lines, 96.5% of branches | signoff `coverage` | 80eb476 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; the survivors 17, 95 and 109 change no output, so no bench case can catch them: 95 and 109 proved equivalent (`make mutant-proofs`), 17 by argument only (runs/mutants.rst) | signoff `mutants`, `make mutant-proofs` | a219b2d (RTL of bff97d9) |
| synthesized size | about 50,000 cells | 132,112 at two layers on the RTL with the cut-sweep fix (size check's ceiling 150,000), open | p5 (runs/README.rst) | bff97d9 |
| approved cells, SLVT share | 0 outside, at most 25% | 0 outside; SLVT 23.0% at synthesis, 21.8% routed (139,924 cells) | p5 (runs/burn-down.rst) | 82197b3 |
| outline | frozen die, 58,300 to 58,420 um2 | 190.94 x 305.64 um (58,359 um2, 1.6007), fixed in the flow; starting utilization 53.02% on the frozen RTL, 52.91% on the RTL with the cut-sweep fix | CI run, p5 | eb4ac2b, 74bf3ba |
| placed setup slack at SS | WNS no worse than -50 ps | -226.6 ps after global placement (user1_pipe[8] to cx1_tuser, an output register far from its pin), before repair, open | p5 (runs/README.rst) | 82197b3 |
| setup slack after the clock tree at SS | 0 | met with the 10 ps margin on the flow's estimates: +10.2 ps after the tree, +10.4 ps at global routing; hold +8.0 ps with 3,732 hold buffers (13,954 in the third pass) | p5 (runs/burn-down.rst) | 82197b3 |
| clock tree at SS | insertion at most 480 ps, skew at most 100 ps, 3,500 hold buffers (doc/plan.rst) | 385 to 499 ps, skew 114 ps, macros 33 ps early to 21 ps late, 3 clock pins of 16,415 over 60 ps at TT (placement estimates at global routing), 3,732 hold buffers; open | p5 (runs/burn-down.rst) | 82197b3 |
| sign-off clocks check | clock-pin slew at most 60 ps at TT, port registers near the mean | pass at every corner on routed p5 (sign-off's extraction) | p5 | 82197b3 |
| detailed routing | no violations, within the machine's 48 GB | 0 violations after 5 passes, 1 h 05 min, peak 39.7 GB (base: 64 passes, 3 h 21 min, 47.7 GB) | p5 (runs/router-memory.rst) | 82197b3 |
| scan shift simulation | every chain reproduces its pattern | 8 chains (2,182 flops each on clk, 229 on ring_clk), 0 mismatches, on the routed netlist | p5 (runs/README.rst) | 82197b3 |
| four-state reset simulation | no control output unknown after reset | pass on the routed netlist, 478 clk edges | p5 (runs/README.rst) | 82197b3 |
| routed and signed off | SIGNOFF PASS | not signed off. Last whole verdict: SIGNOFF FAIL from `make signoff` on base of be4166b (runs/signoff-base.rst). On routed p5, before the ECO, `signoff run --only` gave: routing pass (no fault at the grid SRAMs), clocks pass, drc 12 M7.W.3 markers (M6.W.2 gone), ir VSS 2.17%, slack hold -12.9 ps at FF (33 endpoints), electrical 26 clone test enables over 0.32 ns; open | p5 (runs/burn-down.rst) | 82197b3 |
| setup and hold after routing, sign-off's extraction | 0 at every corner and mode | setup met at every corner in both modes; hold misses at 33 of 32,222 endpoints at FF, worst -12.9 ps (-9.1 ps at SS), from scan_in[5] into its chain's first flop; routed p5 without the ECO, open | p5 (`signoff run --only` routing, drc, ir, clocks, slack, electrical) | 82197b3 |
| static IR drop, bump feed of the specification | at most 2% | VSS 2.17% on routed p5 (worst at the delay line register file), VDD within; base of be4166b had VDD 1.50%, VSS 1.85% with 20-row via stacks (estimates: the SRAM views carry no power of their own), open | p5 | 82197b3 |
| power at TT, workload run | none stated | 84.7 mW (estimate, typical-only SRAM views) | base (runs/signoff-base.rst) | 3c91828 (layout of be4166b) |

The design is not signed off. What is open stands in `signoff/pending` and
runs/README.rst. Timing figures through the SRAM macros rest on their
typical-only views and are estimates. The layout picture is the routed run `base` of be4166b, cells coloured by unit without the power grid; `make picture` draws the same three pictures (units, density, clock tree) of the final database, and runs/p4-*.png show run p4 at global routing.

## Use

The tools come with the machine: OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, OpenROAD, KLayout, and the
`signoff` command, which is the project's sign-off. Python 3.11 needs numpy
and pytest. Detailed routing preloads jemalloc (Debian's `libjemalloc2`), without
which the router's memory grows past the machine's (runs/README.rst, router memory).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs the Python packages, then `make ci` |
| `make ci` | model tests, the cell-list check on a bad netlist, `signoff run --only lock,design,bench,mutants,coverage`, the mutant proofs, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macros, supplies, floorplan and scan targets, the cell list), `signoff run --early` on the placed database, and the scan shift and reset simulations of the placed netlist with their bad inputs |
| `make bench` | the bench on the RTL through `signoff` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make mutant-proofs` | proves surviving mutants 95 and 109 equivalent to the RTL (sby, k-induction) and shows the proofs failing on two mutants that do change the block |
| `make place` | synthesis, floorplan, power grid, scan and global placement |
| `make flow-final` | the rest of the flow: repair, clock tree, routing, fill and the routed database (run `base`) |
| `make flow-eco` | the closing ECO on the routed database (run `eco`, `flow/eco.tcl`): slew, setup and hold repair against sign-off's extraction, incremental routing, the final report and the GDS |
| `make views` | the hand-off views of run `eco` (GDS, abstract LEF, Liberty at SS, FF and TT, netlist, sign-off's SPEF at each corner, SDC of each mode, pin table), checked against each other; `make views-only` does the same on an existing final database, and `make check-views-bad` shows the check failing on broken views |
| `make pictures-of ODB=db OUT=dir` | pictures of cells by unit, cell density and the clock tree of any placed database |
| `make bumps` | the bump feed points of the sign-off configuration, from the floorplan's M9 straps |
| `make signoff` | the flow to GDS with the ECO and the views, the project's own checks on the final design (cell list, outline and scan report, scan shift and reset simulations), and every check of `signoff run signoff/clic.toml` on run `eco`, recorded in runs/signoff.csv |

`build/` holds every result and can be a link to a cache folder. Unchanged
committed files keep the dates of the last build (`scripts/keep_dates.py`), so
a new checkout reruns only the stages whose inputs changed. Static IR drop is
measured by `signoff` (check `ir`), so the project has no script of its own for
it.
