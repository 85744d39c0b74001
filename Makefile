# clic: model, cases, bench, flow and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
export TMPDIR ?= /tmp

# Committed files whose content is unchanged get back the dates of the last build,
# so that a new checkout reruns only the stages whose inputs changed
KEEP_DATES := $(shell $(PYTHON) scripts/keep_dates.py build/dates.json)

.PHONY: all cases model-test bench bench-layers4 bench-mutants mutant-proofs early ci check-final signoff placed-sims \
	rtl-cone-proofs rtl-cone-proofs-bad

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

# Bench at NUM_LAYERS = 4 on the runs of tests/cases_layers4, with the sign-off's Verilator
# options. The package is a copy with the layer count changed. A run passes only when it
# exits cleanly with BENCH PASS and without an error line.
LAYERS4_WORK = build/bench_layers4
LAYERS4_CASES = tests/cases_layers4
LAYERS4_RUNS = mixes
BENCH_RTL = $(filter-out rtl/clic_pkg.sv,$(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])'))
BENCH_MODELS = $(LAYERS4_WORK)/fakeram7_2048x39.v $(LAYERS4_WORK)/fakeram_256x128.v \
	sim/fakeregfile_64x64.v tb/icg_model.sv

$(LAYERS4_WORK)/clic_pkg.sv: rtl/clic_pkg.sv
	mkdir -p $(dir $@)
	sed -E 's/(localparam int NUM_LAYERS = )[0-9]+;/\14;/' $< > $@
	grep -q 'localparam int NUM_LAYERS = 4;' $@

# The kit's SRAM models OR each write into the old word, so we copy them with a plain write.
$(LAYERS4_WORK)/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	mkdir -p $(dir $@)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' $< > $@
	grep -q 'mem\[addr_in\] <= (wd_in);' $@

$(LAYERS4_WORK)/obj/bench: $(LAYERS4_WORK)/clic_pkg.sv $(BENCH_RTL) $(BENCH_MODELS) tb/clic_tb.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 3 \
		--Mdir $(LAYERS4_WORK)/obj --prefix Vbench --top-module clic_tb -o bench \
		--x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
		-Itb -I. $(BENCH_MODELS) $(LAYERS4_WORK)/clic_pkg.sv $(BENCH_RTL) tb/clic_tb.sv \
		> $(LAYERS4_WORK)/build.log 2>&1; status=$$?; \
	if test $$status != 0; then tail -40 $(LAYERS4_WORK)/build.log; exit 1; fi

bench-layers4: $(LAYERS4_WORK)/obj/bench
	@status=0; for run in $(LAYERS4_RUNS); do \
		log=$(LAYERS4_WORK)/$$run.log; \
		timeout 240 prlimit --fsize=50000000 --core=0 --stack=1000000000 $(LAYERS4_WORK)/obj/bench \
			+verilator+seed+1 +test=$$run +cases=$(LAYERS4_CASES) +period_ns=1 > $$log 2>&1; code=$$?; \
		if test $$code = 0 && grep -qx 'BENCH PASS' $$log && ! grep -q -e '^ERROR' -e 'BENCH FAIL' -e '%Error' $$log; then \
			echo "bench-layers4: $$run passed, $$(grep -m 1 'beats checked' $$log)"; \
		else \
			echo "bench-layers4: $$run failed (exit $$code)"; \
			grep -m 12 -e '^ERROR' -e 'BENCH' -e '%Error' -e 'beats checked' $$log || tail -5 $$log; \
			status=1; \
		fi; \
	done; exit $$status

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

check-final: flow-eco2
	$(PYTHON) scripts/cell_list.py check $(FINAL_NETLIST) > $(FLOW_REPORTS)/cell_list_final.txt; \
		status=$$?; cat $(FLOW_REPORTS)/cell_list_final.txt; exit $$status
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=6_check_floorplan CLIC_CHECK_ODB=$(FINAL_RESULTS)/6_final.odb \
		CLIC_CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_1_floorplan.odb

signoff: flow-eco2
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
CI_STEPS = model-test check-cell-list-bad bench-mutants bench-layers4 mutant-proofs place rtl-cone-proofs \
	rtl-cone-proofs-bad early placed-sims

bench-mutants:
	$(SIGNOFF) run signoff/clic.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

ci:
	@for step in $(CI_STEPS); do \
		echo "== ci: $$step"; \
		$(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
