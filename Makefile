# clic: model, cases, bench, flow and sign-off

PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR ?= /tmp

.PHONY: all cases model-test bench ci signoff record clean-signoff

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
