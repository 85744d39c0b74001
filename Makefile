# clic: model, cases, bench, flow and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp

.PHONY: all cases model-test bench bench-mutants early ci

all: place

# Reference model and bench cases
model-test:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/make_cases.py

# Bench, design and lock checks on the RTL
bench:
	$(SIGNOFF) run signoff/clic.toml --only lock,design,bench --out build/signoff/bench

include flow/flow.mk

# Sign-off early checks on the placed database
early:
	$(SIGNOFF) run signoff/clic.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# Continuous integration: the README's test command
CI_STEPS = model-test check-cell-list-bad bench-mutants place early

bench-mutants:
	$(SIGNOFF) run signoff/clic.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

ci:
	@for step in $(CI_STEPS); do \
		echo "== ci: $$step"; \
		$(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
