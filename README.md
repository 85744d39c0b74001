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
`80eb476` (doc/plan.rst, RTL freeze). It has changed seven times since, each
time with bench runs that fail on the RTL before the change: the anchor store's
fix for sweeps cut short by TLAST (`bff97d9`); `f344c4f`, which mends the set
taken from the ring at power-up, the output side's set at close slot
boundaries, a symbol that comes back at or before the last one seen, and the
regenerator's bit buffer at four layers; `303242f` (with a comment corrected
in `27209a9`), which ends the traffic's slot after a pause of 2^20 − 1 cycles
without a received beat and takes no word that a reset met on its way;
`f63de0b`, which keeps the records taken before a pause for the symbols after
it; `5517957`, which empties a record whose symbol the lanes never carry; and
`ec7dadb`, which judges the records through a pause against the input's
position, stepped from the last symbol by the free-running slot count, so that
records queued for a slot that the lanes skip no longer keep the traffic's own
records off the grid slots; and `4512e5c` with `adabc71`, which judge them
against that position in running traffic too, so that a skipped slot's
records give way without a pause, and step it 14 symbols in exactly 500,000
cycles, so that with `clk` at exactly 1.0 GHz no pause moves it off NR
timing.

![routed layout of run swap, cells by unit with the power grid left out, drawn by make pictures-of](runs/swap-units.png)

Run `swap` (runs/swap-run.rst) is the last finished layout. It is a layout of
the RTL of `ec7dadb`, before the parser's change of `4512e5c` and `adabc71`,
with the flow of `a0b6059`, and it is **signed off**: `make signoff` gave
**SIGNOFF PASS** for `clic`, with 29 checks passed and none failed or open, and
the project's own checks pass on its final netlist. **The current RTL, that of
`adabc71`, has no finished or signed-off layout**: its `make signoff`, run
`slot` (runs/slot-run.rst), had reached sign-off, with 14 checks passed, none failed and the rest still running, when this was written; run swap's figures follow. Setup at SS is +12.7 ps and hold at FF +5.7 ps on sign-off's
extraction. The run was made in three parts on one build folder, the first
from the checkout of `94fe2d2` and the last from that of `512e47a` (equal flow
files from the first ECO round's route on), so its elapsed time is not that
of a clean `make signoff`.

The last measured clean `make signoff` is run life's (runs/life-run.rst), of
the RTL of `5517957`: 6 h 33 min from an empty build folder to the final GDS
and 7 h 34 min to the views, so the requirements' six hours are not met on
this machine (3 h 38 min for run pause, of `27209a9`, whose stages each took
about half run life's time; the cause was not looked into). The present flow
adds two stages to run life's, which took 13 minutes in run swap
(runs/swap-run.rst, Open).

The flow is that of run `join` (runs/join-run.rst): timing-driven placement,
constant pipeline registers kept through synthesis, scan chains stitched along
the clock leaves, leaf drivers left on the trunk joined to the last level,
`test_mode` buffered at its pin, and the last hold misses closed in two ECO
rounds on the routed database. Since `c00882d` each ECO round routes every
signal net again from its global route guides. Since `a0b6059` the second
round repairs setup by threshold-voltage swaps before hold, and closing swaps
on sign-off's extraction of its routed result give the final database (run
`eco3`).

Release 1.0 (runs/release.rst, commit `68f61b9`) was the earlier layout, and
was not signed off: SIGNOFF FAIL, with `slack` failed (hold at FF, -7.5 ps at
four `xch_tdata` inputs) and `rtl` open.

## Targets and measured results

Layout figures are from run swap unless the row names another run. Run swap
was made from the checkouts of `94fe2d2` and `512e47a` (runs/swap-run.rst);
its RTL is that of `ec7dadb`, which the commit column names, not the current
RTL of `adabc71`, and its flow that of `a0b6059`. Timing and power through the SRAM macros rest on their
typical-only views and are estimates.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| bench: one latency for every RE | spread 0, at most 72 cycles | `FIGURE latency_cycles` 71 on every RE, spread 0, on the RTL of `adabc71` (16 of 16 bench items); through gatesim on run swap's synthesized and final netlists, of the RTL of `ec7dadb` | local `.ci/run` of `eafd5d6` (signoff `bench`); swap (`gatesim`) | eafd5d6 |
| bench: throughput | 24,576 cycles per 32-antenna symbol | `FIGURE symbol_cycles` 24,576 on the RTL of `adabc71`; through gatesim on run swap's netlists, of the RTL of `ec7dadb` | local `.ci/run` of `eafd5d6` (signoff `bench`); swap (`gatesim`) | eafd5d6 |
| bench against the reference model | bit-exact | every run passes (16 of 16 items) on the RTL of `adabc71`, with the `frame` and `boundary` runs that fail on the RTL of `5ae5b6d` | local `.ci/run` of `eafd5d6` (signoff `bench`) | eafd5d6 |
| bench at four layers, and power-up from random start states | every run passes | `make bench-layers4`: `mixes`, `skipped_symbol`, `skipped_slot`, `skipped_queue3`, `skipped_queue6` and `skipped_running`, 0 errors; `make bench-random-start`: 48 of 48 seeds (on `5ae5b6d` `mixes` fails, and the power-up at 5 of 48 seeds) | local `.ci/run` of `eafd5d6` | eafd5d6 |
| bench: traffic after pauses and silences of three to sixteen slots, and a skipped slot without a pause | every symbol on time and cancelled with its own record and estimates; no estimates carried over | `make bench-pause`: 9 of 9 runs, 0 errors (`pause_records`, `pause_estimates`, `early_records`, `early_records_long`, `skipped_symbol`, `skipped_slot`, `skipped_queue3`, `skipped_queue6`, `skipped_running`); `skipped_running` fails on the RTL of `15ecb30` at two and four layers (the next header waits behind the skipped slot's record), the queued-record runs on `50ae0e6` (runs/queue-run.rst), the early-record runs on `c64e7c7`, the skipped ones on `b3c94c7`, `pause_*` on `412e2d6` (runs/life-run.rst, runs/pause-run.rst) | local `.ci/run` of `eafd5d6` | eafd5d6 |
| parser: the input position against NR timing | any 14 steps in exactly 500,000 cycles; each symbol's record still ready at its first beat after a pause of any length | `make parser-position`: POSITION PASS, 41 steps checked, 0 errors; on the parser of `15ecb30` it fails (14 steps take 499,996 cycles) | local `.ci/run` of `eafd5d6` | eafd5d6 |
| bench: status clears met by a core reset while under way | every status read after a reset holds the events that followed it | `make bench-clear-reset`: 40 of 40 reads give 0x03, BENCH PASS (on the RTL of `412e2d6`, 20 of 40 give 0x01) | local `.ci/run` of `eafd5d6` | eafd5d6 |
| gate-level bench on the synthesized and final netlists | every run from three random starts and all ones | 24 of 24 items pass on run swap's netlists | swap (signoff `gatesim`) | ec7dadb |
| coverage | 90% of lines and branches | 97.6% of lines, 96.0% of branches on the RTL of `adabc71` (the pause and input-position branches are reached only by `make bench-pause`) | local `.ci/run` of `eafd5d6` (signoff `coverage`) | eafd5d6 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 on the RTL of `adabc71`; survivors 17 and 95 change no output (95, the delay line's, proved equivalent by `make mutant-proofs`; 17 by argument only), and 101, bit 9 of the parser's step count stuck at 1, is caught by `make mutant-position` (runs/mutants.rst) | local `.ci/run` of `eafd5d6` (signoff `mutants`) | eafd5d6 |
| synthesized size | about 50,000 cells (an estimate); corrected planned size 132,000 at two layers (doc/plan.rst, Size; signoff/clic.limits.toml) | 132,779 at two layers; size check passes (125,487 cells without buffers and ties, ceiling 150,000) | swap (signoff `size`) | ec7dadb |
| approved cells, SLVT share | 0 outside, at most 25% | 0 outside; SLVT 18.5% at synthesis, 13.5% on the final netlist (135,451 cells) | swap (`check-final`) | ec7dadb |
| outline | frozen die, 58,300 to 58,420 um2 | 190.94 x 305.64 um (58,359 um2, aspect 1.6007) | swap (signoff `goals`) | ec7dadb |
| placed setup slack at SS | WNS no worse than -50 ps | +35.5 ps after timing-driven global placement | swap | ec7dadb |
| setup and hold after the clock tree at SS | 0, with the 10 ps and 8 ps margins | +10.67 ps and +8.02 ps after the tree (1,526 hold buffers); +10.59 ps at global routing, no overflow (176 more hold buffers) | swap | ec7dadb |
| clock tree at SS | insertion at most 480 ps, skew at most 100 ps, macros 40 ps early to 20 ps late, slew at most 60 ps at TT, 3,500 hold buffers (doc/plan.rst) | on the final database with its SPEF: 293.5 to 365.0 ps, skew 71.5 ps; macros 24.7 ps early to 15.6 ps late, worst clock-pin slew 46.6 ps at TT, 1,864 hold buffers; all met | swap (flow/clock_report.tcl) | ec7dadb |
| sign-off clocks check | clock-pin slew at most 60 ps at TT, port registers near the mean | pass (16 of 16 items), clock slew 46.6 ps, port registers within 36.2 ps of the mean on clk at SS (limit 50) | swap (signoff `clocks`) | ec7dadb |
| detailed routing | no violations, within the machine's 48 GB | 0 violations after 5 passes in 80 min, peak 40.6 GB; both ECO routes 0 violations (peak 40.3 GB in the second); no swap used in the part of the run from the second ECO round on, not recorded before it | swap | ec7dadb |
| setup and hold after routing, sign-off's extraction | 0 at every corner and mode | setup +12.7 ps at SS, +179.1 ps at TT, +237.2 ps at FF; hold +14.2 ps at SS, +13.3 ps at TT, +5.7 ps at FF (`xch_tdata` to the parser) | swap (signoff `slack`) | ec7dadb |
| DRC, LVS, routing | no class beyond a stock block's, LVS clean | drc pass (0 markers outside the 16 stock rules in 124 of 620 windows), lvs pass, routing pass (0 of 136,019 nets open) | swap | ec7dadb |
| static IR drop, bump feed of the specification | at most 2% per rail | VDD 1.97% (13.8 mV, at a clock leaf buffer by the anchor SRAM of layer 1), VSS 1.19% (8.4 mV), estimates | swap (signoff `ir`) | ec7dadb |
| power at TT, workload run | none stated | 82.4 mW (estimate, typical-only SRAM views) | swap (signoff `power`) | ec7dadb |
| scan shift simulation | every chain reproduces its pattern | SCAN SHIFT PASS on the final netlist | swap (`scan-sim`) | ec7dadb |
| four-state reset simulation | no control output unknown after reset | pass on the final netlist | swap (`xcheck-sim`) | ec7dadb |
| clean `make signoff` | within six hours on this machine, no swap | **not met**: 6 h 33 min from an empty build folder to the final GDS and 7 h 34 min to the views, no swap, peak 42.1 GB (3 h 38 min for run pause, of `27209a9`); a repeat of `98e73ef` with the machine to itself from 1 h 47 min on repeated every figure of run life up to the first ECO round's repair and reached the routed database in 3 h 21 min, against run life's 3 h 24 min, so the CI runs that shared run life's machine are not the cause (runs/life-run.rst) | life (runs/life-run.rst) | 5517957 |
| routed and signed off | SIGNOFF PASS | run swap, of the RTL of `ec7dadb`: **SIGNOFF PASS**, 29 passed; `rtl` passes 7 of 7 items (11 of 49,194 compare points rest on random cycles). The current RTL of `adabc71`: **not signed off**, its run slot has not finished (runs/slot-run.rst) | swap; slot | ec7dadb; 89f243f |

`signoff/pending` holds nothing for `clic`. What the flow still leaves to the
ECO rounds is recorded in runs/join-run.rst and again in runs/life-run.rst:
hold at the exchange parser's inputs, whose long M5 port wires the flow's
layer estimate loads twice as much as sign-off's extraction does. Each ECO
round that adds buffers routes every signal net again, which moves setup on
the estimator's threshold-to-T5 paths by as much as 43 ps between the round's timer
and the next extraction; the closing swaps read the last extraction itself
(runs/swap-run.rst). The trial
script `flow/hold_rc_trial.tcl` is outside the flow and runs at `5ae5b6d`, on
run join's tree database. runs/README.rst lists every
run, and runs/burn-down.rst follows each class of sign-off through them.

## Use

The tools come with the machine: OpenROAD-flow-scripts in `$FLOW_HOME`,
Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, OpenROAD, KLayout, and the
`signoff` command, which is the project's sign-off. Python 3.11 needs numpy
and pytest. Detailed routing preloads jemalloc (Debian's `libjemalloc2`), without
which the router's memory grows past the machine's (runs/README.rst, router memory).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs the Python packages, then `make ci` |
| `make ci` | model tests, the cell-list check on a bad netlist, `signoff run --only lock,design,bench,mutants,coverage`, the bench at four layers, the power-up run from 48 random start states, the runs with pauses, silences of three to sixteen slots and skipped slots (tests/cases_pause, and five of them at four layers), the bench run that catches sign-off's surviving mutant 101, the parser's input position over whole slots, the status clears at core resets, the mutant proofs, the flow through global placement with its checks (unconstrained endpoints, unmatched constraints, macros, supplies, floorplan and scan targets, the cell list), the cone proofs and their bad input, `signoff run --early` on the placed database, and the scan shift and reset simulations of the placed netlist with their bad inputs |
| `make bench` | the bench on the RTL through `signoff` |
| `make bench-layers4` | the bench built by Verilator with `NUM_LAYERS` = 4 on the runs of `tests/cases_layers4/` (every modulation mix of 26 to 30 bits a subcarrier, each record timed to the interface's 1,547 cycles, and the five runs of skipped symbols and slots of `tests/cases_pause/`) |
| `make bench-random-start` | the bench's power-up run with both resets at their minimum lengths, from 48 random start states (`tests/cases_random_start/`) |
| `make bench-pause` | the bench's nine runs: eight in which no beat is received for three to sixteen slots, with records sent early before a pause and records of symbols and slots that the lanes skip, queued three and six deep, each pause held by the testbench in place of millions of idle lines, and `skipped_running`, the records of an SBFD slot that the lanes skip in a gap shorter than a pause (`tests/cases_pause/`) |
| `make parser-position` | the exchange parser alone (`tb/parser_position_tb.sv`): 14 steps of the input position take exactly 500,000 cycles, the position repeats every slot, and each symbol's tag on NR timing is ahead of the position at its first beat and 30,000 cycles before it |
| `make mutant-position` | the bench run `early_records` on a copy of the parser with sign-off's surviving mutant 101 (a stuck bit of the step count), which must fail; `MUTANT_MASK=16'h0000` shows the target failing on the unchanged parser |
| `make bench-clear-reset` | the bench's run of forty status clears, each met by a core reset while its transfer is under way (`tests/cases_clear_reset/`), outside the signed-off bench, whose twelve runs are the most that sign-off allows |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make mutant-proofs` | proves surviving mutants 96 and 109 equivalent to the RTL (sby, k-induction) and shows the proofs failing on two mutants that do change the block |
| `make rtl-cone-proofs` | proves the 14 next states of the estimator lanes that sign-off's rtl check leaves open, RTL against the synthesized netlist (yosys sat, runs/rtl-cone-proofs.rst); `make rtl-cone-proofs-bad` shows the proofs failing on a copy of the netlist with one gate rewired |
| `make place` | synthesis, floorplan, power grid, scan and global placement |
| `make flow-final` | the rest of the flow: repair, clock tree, routing, fill and the routed database (run `base`) |
| `make flow-eco` | the closing ECO on the routed database (run `eco`, `flow/eco.tcl`): slew, setup and hold repair against sign-off's extraction, incremental routing, the final report and the GDS |
| `make eco-route-trial ECO_ROUTE=fast` | a synthetic ECO of eight buffers at register D pins on the routed run (`flow/eco_trial.tcl`), routed by the fast ECO route, which routes only the ECO's nets in a scratch database with every other net held as special wiring and checks that the held wiring is unchanged (runs/eco-route-fast.rst); `ECO_ROUTE=fast` selects the same route for `make flow-eco` and `make flow-eco2`, and `make eco-route-bad` shows its checks failing on broken copies of the trial |
| `make flow-eco2` | the ECO's second round (run `eco2`, `flow/eco2.tcl`): setup, then hold, at sign-off's extraction of run `eco`, first by swapping the cells of the late paths to a faster and those of the short paths to a slower threshold-voltage flavour of the same footprint, which leaves the wires as they are, then by a buffer at the pin of each endpoint still short, and a buffer beside each input port whose net is over a slew or capacitance limit (such as `test_mode`, which `repair_design` leaves under case analysis), after which every signal net is routed again; its routed result is the start of `make flow-eco3` |
| `make flow-eco3` | the closing swaps (run `eco3`): the second round's swap phase alone, setup then hold, on sign-off's extraction of run `eco2`, which keeps every wire, so that sign-off reads the extraction that the swaps were made against; the final report and the GDS |
| `make views` | the hand-off views of run `eco3` (GDS, abstract LEF, Liberty at SS, FF and TT, netlist, sign-off's SPEF at each corner, SDC of each mode, pin table), checked against each other; `make views-only` does the same on an existing final database, and `make check-views-bad` shows the check failing on broken views |
| `make hold-report` | every hold buffer of a stage's database (`HOLD_STAGE`, default `5_1_grt`) in its chain, with the worst hold path through the chain at the slow and the fast corner, classed by endpoint and start point (`flow/hold_report.tcl`, runs/hold-buffers.rst); `make hold-report-bad` shows the report failing on a copy without hold buffers and on a missing stage |
| `openroad -python -exit scripts/wire_rc.py layers DB OUT`, then `python3 scripts/wire_rc.py fit OUT SPEF SETRC [NET ...]` | the routed length of every net by layer, then a fit of the extraction's capacitance per um of each layer against the layer values of the flow's estimates, with named nets side by side (runs/join-run.rst, Hold at the exchange ports); a measurement, not a check |
| `make pictures-of ODB=db OUT=dir` | pictures of cells by unit, cell density and the clock tree of any placed database |
| `make bumps` | the bump feed points of the sign-off configuration, from the floorplan's M9 straps |
| `make signoff` | the flow to GDS with both ECO rounds and the closing swaps, then the project's own checks on the final design (cell list, outline and scan report, scan shift and reset simulations) beside every check of `signoff run signoff/clic.toml` on run `eco3`, recorded in runs/signoff.csv, and last the views, on sign-off's own extraction |

`build/` holds every result and can be a link to a cache folder. Unchanged
committed files keep the dates of the last build (`scripts/keep_dates.py`), so
a new checkout reruns only the stages whose inputs changed. Static IR drop is
measured by `signoff` (check `ir`), so the project has no script of its own for
it.
