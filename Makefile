# clic: model, cases, bench, flow and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
export TMPDIR ?= /tmp

# Committed files whose content is unchanged get back the dates of the last build,
# so that a new checkout reruns only the stages whose inputs changed
KEEP_DATES := $(shell $(PYTHON) scripts/keep_dates.py build/dates.json)

.PHONY: all cases model-test bench bench-layers4 bench-random-start bench-pause bench-clear-reset mutant-position \
	bench-mutants mutant-proofs early ci check-final signoff placed-sims rtl-cone-proofs rtl-cone-proofs-bad

all: place

# Reference model and bench cases
model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/make_cases.py

# Bench, design and lock checks on the RTL
bench:
	$(SIGNOFF) run signoff/clic.toml --only lock,design,bench --out build/signoff/bench

# Equivalence proofs of surviving mutants, each with a bad input that must fail
mutant-proofs:
	$(PYTHON) scripts/mutant_proofs.py --out build/mutants

include flow/flow.mk
include flow/views.mk
include flow/pictures.mk
include tb/netlist.mk

# Bench builds of our own, with the sign-off's Verilator options: the bench at four layers
# on the runs of tests/cases_layers4, the power-up run of tests/cases_random_start from
# random start states, the runs of tests/cases_pause with pauses of millions of cycles, and
# the status clears at core resets of tests/cases_clear_reset. These have no room in the
# signed-off bench (twelve runs at most). All take the SRAM models of sim/, because the kit's
# models OR each write into the old word. A run passes only when it exits cleanly with BENCH
# PASS and without an error line.
BENCH_MODELS = sim/fakeram7_2048x39.v sim/fakeram_256x128.v sim/fakeregfile_64x64.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES = $(filter-out rtl/clic_pkg.sv,$(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print(*d['files'], *d['bench']['files'])"))
bench-passed = test $$status = 0 && grep -qx 'BENCH PASS' $$log && ! grep -q -e '^ERROR' -e 'BENCH FAIL' -e '%Error' $$log

# $(1): work folder, $(2): package, $(3): sources in place of BENCH_SOURCES
define bench-build
	@mkdir -p $(1); rm -f $(1)/*.log
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
		--x-initial unique --x-assign unique --top-module clic_tb -Itb -Irtl \
		--Mdir $(1)/obj -o bench $(BENCH_MODELS) $(2) $(or $(3),$(BENCH_SOURCES)) \
		> $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

# $(1): target, $(2): work folder, $(3): case folder, $(4): runs, $(5): seconds a run
define bench-runs
	@failed=; for run in $(4); do \
		log=$(2)/$$run.log; \
		timeout $(5) $(2)/obj/bench +test=$$run +cases=$(3) +period_ns=1 > $$log 2>&1; status=$$?; \
		if $(bench-passed); then \
			echo "$(1): $$run passed, $$(grep -m 1 'beats checked' $$log)"; \
		else \
			echo "$(1): $$run failed (exit $$status)"; \
			grep -m 12 -e '^ERROR' -e 'BENCH' -e '%Error' -e 'beats checked' $$log || tail -5 $$log; \
			failed=1; \
		fi; \
	done; test -z "$$failed"
endef

LAYERS4_WORK = build/bench_layers4
LAYERS4_CASES = tests/cases_layers4
# mixes takes about 2 s; skipped_symbol, skipped_slot, skipped_queue3 and skipped_queue6, 8.1
# to 10.1 million clk cycles with their pauses, about 90 to 130 s, so each run gets 300 s
LAYERS4_RUNS = mixes skipped_symbol skipped_slot skipped_queue3 skipped_queue6 skipped_running

bench-layers4:
	@mkdir -p $(LAYERS4_WORK)
	sed -E 's/(localparam int NUM_LAYERS = )[0-9]+;/\14;/' rtl/clic_pkg.sv > $(LAYERS4_WORK)/clic_pkg.sv
	grep -q 'localparam int NUM_LAYERS = 4;' $(LAYERS4_WORK)/clic_pkg.sv
	$(call bench-build,$(LAYERS4_WORK),$(LAYERS4_WORK)/clic_pkg.sv)
	$(call bench-runs,bench-layers4,$(LAYERS4_WORK),$(LAYERS4_CASES),$(LAYERS4_RUNS),300)

RANDOM_START = build/random_start
RANDOM_START_CASES = tests/cases_random_start
RANDOM_START_SEEDS = $(shell seq 1 48)

bench-random-start:
	$(call bench-build,$(RANDOM_START),rtl/clic_pkg.sv)
	@failed=; for seed in $(RANDOM_START_SEEDS); do \
		log=$(RANDOM_START)/seed_$$seed.log; \
		timeout 120 $(RANDOM_START)/obj/bench +verilator+rand+reset+2 +verilator+seed+$$seed \
			+cases=$(RANDOM_START_CASES) +test=power_up +power_up=minimum +period_ns=1 > $$log 2>&1; status=$$?; \
		high=$$(sed -n 's/^power-up: both resets high for \([0-9]*\) clk cycles$$/\1/p' $$log); \
		if test -n "$$high" && $(bench-passed); then \
			echo "seed $$seed: resets high for $$high cycles, BENCH PASS"; \
		else \
			echo "seed $$seed: resets high for $${high:-?} cycles, failed (exit $$status)"; \
			grep -m 3 -e '^ERROR' -e '%Error' -e 'BENCH FAIL' $$log | sed 's/^/    /'; \
			failed="$$failed $$seed"; \
		fi; \
	done; \
	if test -n "$$failed"; then echo "bench-random-start: failed at seeds$$failed"; exit 1; fi; \
	echo "bench-random-start: $(words $(RANDOM_START_SEEDS)) of $(words $(RANDOM_START_SEEDS)) seeds passed"

PAUSE_WORK = build/bench_pause
PAUSE_CASES = tests/cases_pause
# 40 to 65, 70 to 90, 12 to 13, 12 to 20, 60 to 110, 75 to 135, about 90 and about 95 s in
# this order at two layers, depending on the machine's load (the clk cycles of the pauses
# dominate), so each run gets 300 s
PAUSE_RUNS = pause_records pause_estimates early_records early_records_long skipped_symbol skipped_slot \
	skipped_queue3 skipped_queue6 skipped_running

bench-pause:
	$(call bench-build,$(PAUSE_WORK),rtl/clic_pkg.sv)
	$(call bench-runs,bench-pause,$(PAUSE_WORK),$(PAUSE_CASES),$(PAUSE_RUNS),300)

# The parser's input position over whole slots, the parser alone (tb/parser_position_tb.sv):
# 14 steps in exactly 500,000 cycles, and each symbol's tag ahead of the position at its
# first beat on NR timing, for a pause of any length
PARSER_POSITION_WORK = build/parser_position
parser-position:
	@mkdir -p $(PARSER_POSITION_WORK)
	verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		--top-module parser_position_tb -Irtl --Mdir $(PARSER_POSITION_WORK)/obj -o tb \
		rtl/clic_pkg.sv rtl/clic_xch_parser.sv tb/parser_position_tb.sv \
		> $(PARSER_POSITION_WORK)/build.log 2>&1 || { tail -n 20 $(PARSER_POSITION_WORK)/build.log; exit 1; }
	timeout 120 $(PARSER_POSITION_WORK)/obj/tb > $(PARSER_POSITION_WORK)/run.log 2>&1; \
		grep -v '^-' $(PARSER_POSITION_WORK)/run.log | head -20; grep -qx 'POSITION PASS' $(PARSER_POSITION_WORK)/run.log

# Sign-off's mutant 101 of the RTL of ec7dadb, bit 9 of the parser's step count stuck at 1,
# survives the signed-off bench, whose runs have no pause (runs/mutants.rst). The bench run
# early_records, which make bench-pause passes on the RTL, must fail on it. MUTANT_MASK is the
# stuck bit; with 16'h0000 the copy is the RTL, and this check must fail.
MUTANT_POSITION = build/mutant_position
MUTANT_MASK ?= 16'h0200

mutant-position:
	@mkdir -p $(MUTANT_POSITION)
	sed -e "s/step_count_q == STEP_END/(step_count_q | STEP_BITS'($(MUTANT_MASK))) == STEP_END/" \
		-e "s/step_count_q + STEP_BITS'(1)/(step_count_q | STEP_BITS'($(MUTANT_MASK))) + STEP_BITS'(1)/" \
		rtl/clic_xch_parser.sv > $(MUTANT_POSITION)/clic_xch_parser.sv
	test "$$(grep -c "STEP_BITS'($(MUTANT_MASK))" $(MUTANT_POSITION)/clic_xch_parser.sv)" = 2
	$(call bench-build,$(MUTANT_POSITION),rtl/clic_pkg.sv,$(filter-out rtl/clic_xch_parser.sv,$(BENCH_SOURCES)) $(MUTANT_POSITION)/clic_xch_parser.sv)
	@log=$(MUTANT_POSITION)/early_records.log; \
	timeout 300 $(MUTANT_POSITION)/obj/bench +test=early_records +cases=$(PAUSE_CASES) +period_ns=1 > $$log 2>&1; \
	status=$$?; \
	if test $$status = 124; then echo "mutant-position: early_records timed out"; exit 1; fi; \
	if grep -qx 'BENCH PASS' $$log; then echo "mutant-position: early_records passes on the mutant"; exit 1; fi; \
	grep -m 1 '^ERROR' $$log || { echo "mutant-position: early_records stopped without an error line"; tail -5 $$log; exit 1; }; \
	echo "mutant-position: early_records fails on the mutant (exit $$status), as it must"

CLEAR_RESET = build/clear_reset
CLEAR_RESET_CASES = tests/cases_clear_reset

bench-clear-reset:
	$(call bench-build,$(CLEAR_RESET),rtl/clic_pkg.sv)
	$(call bench-runs,bench-clear-reset,$(CLEAR_RESET),$(CLEAR_RESET_CASES),clear_reset,120)

# Next-state proofs of the RTL against the synthesized netlist at the registers that
# sign-off's rtl check cannot pair (scripts/rtl_cone_points.txt). CONE_NETLIST can
# name another netlist of the same RTL.
CONE_PROOFS = build/rtl_cone_proofs
CONE_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
CONE_BREAK = u_estimator.g_lane[0].u_lane.energy_b6[34]

rtl-cone-proofs: flow-synth
	@mkdir -p $(CONE_PROOFS)
	$(PYTHON) scripts/rtl_cone_proofs.py --netlist $(CONE_NETLIST) --out $(CONE_PROOFS)/run \
		> $(CONE_PROOFS)/run.log 2>&1; status=$$?; cat $(CONE_PROOFS)/run.log; exit $$status

# Seen to fail: the same proofs on a copy of the netlist with one gate in the cone of
# CONE_BREAK rewired. Only a failed proof of that point counts, not a stop.
rtl-cone-proofs-bad: flow-synth
	@mkdir -p $(CONE_PROOFS)
	@$(PYTHON) scripts/rtl_cone_proofs.py --netlist $(CONE_NETLIST) --out $(CONE_PROOFS)/bad \
		--break '$(CONE_BREAK)' > $(CONE_PROOFS)/bad.log 2>&1; status=$$?; cat $(CONE_PROOFS)/bad.log; \
	if test $$status = 0; then \
		echo "rtl-cone-proofs-bad: the proofs passed a broken netlist"; exit 1; \
	elif test $$status = 1 && grep -qF 'FAIL $(CONE_BREAK): next state' $(CONE_PROOFS)/bad.log; then \
		echo "rtl-cone-proofs-bad: failed as it should"; \
	else \
		echo "rtl-cone-proofs-bad: the run stopped before the broken point's proof"; exit 1; \
	fi

# Sign-off early checks on the placed database
early:
	$(SIGNOFF) run signoff/clic.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# Whole sign-off: the flow to GDS with the ECO, the project's own checks on the routed
# design beside every check of signoff in both modes, then the hand-off views, which
# take sign-off's own extraction when it has written every corner. Each part runs
# even when an earlier one fails, so that every check gives a verdict.
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
OWN_CHECKS = check-final scan-sim xcheck-sim
OWN_LOG = build/signoff/own_checks.log
SIGNOFF_SPEF = build/signoff/clic/parasitics

check-final: flow-eco3
	$(PYTHON) scripts/cell_list.py check $(FINAL_NETLIST) > $(FLOW_REPORTS)/cell_list_final.txt; \
		status=$$?; cat $(FLOW_REPORTS)/cell_list_final.txt; exit $$status
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=6_check_floorplan CLIC_CHECK_ODB=$(FINAL_RESULTS)/6_final.odb \
		CLIC_CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_1_floorplan.odb

signoff: flow-eco3
	@mkdir -p $(dir $(OWN_LOG)); status=0; \
	{ own=0; for check in $(OWN_CHECKS); do \
		echo "== signoff: $$check"; \
		$(MAKE) --no-print-directory $$check NETLIST=$(FINAL_NETLIST) || { echo "signoff: $$check failed"; own=1; }; \
	done; exit $$own; } > $(OWN_LOG) 2>&1 & own=$$!; \
	$(SIGNOFF) run signoff/clic.toml -j $(SIGNOFF_CORES) --out build/signoff/clic --record || status=1; \
	wait $$own || status=1; \
	cat $(OWN_LOG); \
	views=; \
	if test -s $(SIGNOFF_SPEF)/SS.spef && test -s $(SIGNOFF_SPEF)/FF.spef && test -s $(SIGNOFF_SPEF)/TT.spef; then \
		views="VIEWS_SPEF_DIR=$(abspath $(SIGNOFF_SPEF))"; fi; \
	echo "== signoff: views $$views"; \
	$(MAKE) --no-print-directory views $$views || { echo "signoff: views failed"; status=1; }; \
	exit $$status

# Scan shift and reset simulations of the placed netlist, and of bad inputs
placed-sims:
	$(MAKE) --no-print-directory scan-sim scan-sim-bad xcheck-sim xcheck-sim-bad NETLIST=$(FLOW_RESULTS)/3_9_place.v

# Continuous integration: the README's test command
CI_STEPS = model-test check-cell-list-bad bench-mutants bench-layers4 bench-random-start bench-pause mutant-position \
	parser-position bench-clear-reset mutant-proofs place rtl-cone-proofs rtl-cone-proofs-bad early placed-sims

bench-mutants:
	$(SIGNOFF) run signoff/clic.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

ci:
	@for step in $(CI_STEPS); do \
		echo "== ci: $$step"; \
		$(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
