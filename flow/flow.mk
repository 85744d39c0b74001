# ORFS flow of clic, through global placement; included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_VARIANT ?= base
NUM_CORES ?= 8
NUM_LAYERS ?=
PYTHON ?= python3
export TMPDIR ?= /tmp

FLOW_ROOT := $(abspath $(FLOW_WORK))
FLOW_RESULTS = $(FLOW_ROOT)/results/asap7/clic/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_ROOT)/logs/asap7/clic/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_ROOT)/reports/asap7/clic/$(FLOW_VARIANT)
CELL_LISTS = $(FLOW_ROOT)/cell_list

# NUM_LAYERS is a package constant, so a run that overrides it reads a copy of the package.
FLOW_PACKAGE = $(if $(NUM_LAYERS),$(FLOW_ROOT)/rtl/$(FLOW_VARIANT)/clic_pkg.sv)

ORFS_COMMON = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(FLOW_ROOT) \
	NUM_CORES=$(NUM_CORES) \
	$(if $(FLOW_PACKAGE),CLIC_PACKAGE=$(FLOW_PACKAGE)) \
	DONT_USE_CELLS="$$(cat $(CELL_LISTS)/dont_use.txt)"
ORFS = $(ORFS_COMMON) FLOW_VARIANT=$(FLOW_VARIANT)

.PHONY: cell-list check-cell-list-bad flow-synth flow-floorplan flow-place place check-place-bad \
	check-floorplan check-floorplan-bad bumps flow-cts flow-route flow-final flow-eco flow-eco2 flow-eco3 \
	hold-report hold-report-bad eco-route-trial eco-route-bad

# Approved cells
$(CELL_LISTS)/dont_use.txt: scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py lists --out $(CELL_LISTS)

cell-list: $(CELL_LISTS)/dont_use.txt

check-cell-list-bad:
	@if $(PYTHON) scripts/cell_list.py check tests/cases/cell_list_bad.v; then \
		echo "check-cell-list-bad: the check passed a netlist of banned cells"; exit 1; \
	else \
		echo "check-cell-list-bad: failed as it should"; \
	fi

# Package with the layer count of this run
$(FLOW_ROOT)/rtl/$(FLOW_VARIANT)/clic_pkg.sv: rtl/clic_pkg.sv
	mkdir -p $(dir $@)
	sed -E 's/(localparam int NUM_LAYERS = )[0-9]+;/\1$(NUM_LAYERS);/' $< > $@
	grep -q 'localparam int NUM_LAYERS = $(NUM_LAYERS);' $@

# Synthesis, then the cell list and the counts on its netlist
flow-synth: $(CELL_LISTS)/dont_use.txt $(FLOW_PACKAGE) $(FLOW_RESULTS)/synth_hooks.stamp
	$(ORFS) synth
	$(PYTHON) scripts/cell_list.py check $(FLOW_RESULTS)/1_2_yosys.v > $(FLOW_REPORTS)/cell_list_synth.txt; \
		status=$$?; cat $(FLOW_REPORTS)/cell_list_synth.txt; exit $$status

# ORFS doesn't track the hook scripts, so a change to one restarts the layout from
# its stage. scripts/keep_dates.py dates unchanged files back, so a new checkout
# reuses what build/ holds.
SYNTH_HOOKS = flow/synth.tcl flow/synth.sdc flow/config_synth.mk scripts/rtl_cone_points.txt
LAYOUT_HOOKS = flow/config.mk flow/outline.tcl flow/post_floorplan.tcl flow/scan_swap.tcl flow/macro_clocks.tcl flow/pins.tcl flow/macros.tcl \
	flow/tapcell.tcl flow/pdn.tcl flow/scan_stitch.tcl flow/pre_place.tcl flow/post_place.tcl flow/location.tcl \
	constraints/clic.sdc
TREE_HOOKS = flow/config_tree.mk flow/pre_cts.tcl flow/clock_groups.tcl flow/scan_order.tcl flow/post_cts.tcl \
	flow/clock_leaves.tcl
FINAL_HOOKS = flow/layer_rc.tcl

$(FLOW_RESULTS)/synth_hooks.stamp: $(SYNTH_HOOKS)
	mkdir -p $(dir $@)
	rm -f $(FLOW_RESULTS)/[1-6]_* $(FLOW_RESULTS)/layout_hooks.stamp $(FLOW_RESULTS)/tree_hooks.stamp \
		$(FLOW_RESULTS)/final_hooks.stamp
	touch $@

$(FLOW_RESULTS)/layout_hooks.stamp: $(LAYOUT_HOOKS) $(FLOW_RESULTS)/synth_hooks.stamp
	mkdir -p $(dir $@)
	rm -f $(FLOW_RESULTS)/[2-6]_* $(FLOW_RESULTS)/tree_hooks.stamp $(FLOW_RESULTS)/final_hooks.stamp
	touch $@

$(FLOW_RESULTS)/tree_hooks.stamp: $(TREE_HOOKS) $(FLOW_RESULTS)/layout_hooks.stamp
	rm -f $(FLOW_RESULTS)/[4-6]_*
	touch $@

$(FLOW_RESULTS)/final_hooks.stamp: $(FINAL_HOOKS) $(FLOW_RESULTS)/tree_hooks.stamp
	rm -f $(FLOW_RESULTS)/6_*
	touch $@

flow-floorplan: flow-synth $(FLOW_RESULTS)/layout_hooks.stamp
	$(ORFS) floorplan

# Global placement, then the constraint, macro and supply check and the timing report
CHECK_PLACE = $(ORFS) run RUN_SCRIPT=$(abspath flow/check_place.tcl)

flow-place: flow-floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FLOW_RESULTS)/3_9_place.checked

$(FLOW_RESULTS)/3_9_place.checked: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(CHECK_PLACE) RUN_LOG_NAME_STEM=3_9_check_place
	$(PYTHON) scripts/cell_list.py check $(FLOW_RESULTS)/3_9_place.v > $(FLOW_REPORTS)/cell_list_place.txt; \
		status=$$?; cat $(FLOW_REPORTS)/cell_list_place.txt; exit $$status
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_place.tcl) RUN_LOG_NAME_STEM=3_9_report_place
	touch $@

# Repair, clock tree, routing and the final database, with a clock report of the
# tree, of global routing and of the final database
flow-cts: flow-place $(FLOW_RESULTS)/tree_hooks.stamp
	$(ORFS) cts
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(call clock-reports,$(FLOW_REPORTS),4_cts)

# The detailed router keeps every finished tile's worker until its checkerboard group
# of about 900 tiles ends, some 40 MB each, and glibc's allocator hands none of it
# back; jemalloc returns it after each group, so routing fits the machine's memory.
ROUTE_MALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
route-malloc = $(if $(wildcard $(ROUTE_MALLOC)),LD_PRELOAD=$(ROUTE_MALLOC),$(error no $(ROUTE_MALLOC): install libjemalloc2 or set ROUTE_MALLOC))

flow-route: flow-cts
	$(route-malloc) $(ORFS) route
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(call clock-reports,$(FLOW_REPORTS),5_1_grt)

# Insertion delay and skew of registers, gated groups and macro clock pins, clock-pin
# slew and the tree's and hold repair's cells, at the slow and the typical corner
CLOCK_SLEW_LIMIT = 60
clock-reports = $(foreach corner,slow typical,$(1)/clock_$(2)_$(corner).txt)

$(FLOW_REPORTS)/clock_%_slow.txt $(FLOW_REPORTS)/clock_%_typical.txt: $(FLOW_RESULTS)/%.odb flow/clock_report.tcl
	for corner in slow typical; do \
		$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=clock_$*_$$corner \
			CORNERS=$$corner CLIC_REPORT_STAGE=$* CLIC_CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
			CLIC_REPORT_OUT=$(FLOW_REPORTS)/clock_$*_$$corner.txt || exit 1; \
	done

# Hold buffers by chain and by the worst hold path through each chain, at the slow and
# the fast corner, both loaded as in the flow's repairs. HOLD_STAGE names the database.
HOLD_STAGE ?= 5_1_grt
HOLD_REPORT = $(ORFS_COMMON) run RUN_SCRIPT=$(abspath flow/hold_report.tcl) CORNERS="slow fast"

hold-report: $(FLOW_REPORTS)/hold_$(HOLD_STAGE)_slow.txt $(FLOW_REPORTS)/hold_$(HOLD_STAGE)_fast.txt

$(FLOW_REPORTS)/hold_%_slow.txt $(FLOW_REPORTS)/hold_%_fast.txt: $(FLOW_RESULTS)/%.odb flow/hold_report.tcl
	$(HOLD_REPORT) FLOW_VARIANT=$(FLOW_VARIANT) RUN_LOG_NAME_STEM=hold_$* CLIC_REPORT_STAGE=$* \
		CLIC_REPORT_OUT=$(FLOW_REPORTS)/hold_$*_%CORNER%.txt

# Seen to fail: a copy of the stage without its hold buffers, and a stage that doesn't
# exist. Only the report's own stop counts.
HOLD_BAD = $(FLOW_ROOT)/results/asap7/clic/hold_bad
HOLD_BAD_LOGS = $(FLOW_ROOT)/logs/asap7/clic/hold_bad

hold-report-bad: $(FLOW_RESULTS)/$(HOLD_STAGE).odb
	mkdir -p $(HOLD_BAD)
	CLIC_HOLD_IN=$< CLIC_HOLD_OUT=$(HOLD_BAD)/$(HOLD_STAGE).odb \
		openroad -no_init -exit -threads $(NUM_CORES) $(abspath flow/hold_strip.tcl)
	cp $(FLOW_RESULTS)/$(HOLD_STAGE).sdc $(HOLD_BAD)/$(HOLD_STAGE).sdc
	@if $(HOLD_REPORT) FLOW_VARIANT=hold_bad RUN_LOG_NAME_STEM=hold_stripped CLIC_REPORT_STAGE=$(HOLD_STAGE) \
		CLIC_REPORT_OUT=$(HOLD_BAD)/hold_%CORNER%.txt; then \
		echo "hold-report-bad: the report passed a database without hold buffers"; exit 1; \
	elif ! grep -q 'hold_report: no hold buffers' $(HOLD_BAD_LOGS)/hold_stripped.log; then \
		echo "hold-report-bad: the report stopped before it counted the hold buffers"; exit 1; \
	fi
	@if $(HOLD_REPORT) FLOW_VARIANT=hold_bad RUN_LOG_NAME_STEM=hold_missing CLIC_REPORT_STAGE=no_such_stage \
		CLIC_REPORT_OUT=$(HOLD_BAD)/hold_%CORNER%.txt; then \
		echo "hold-report-bad: the report passed a missing stage"; exit 1; \
	elif ! grep -q 'hold_report: no .*no_such_stage.odb' $(HOLD_BAD_LOGS)/hold_missing.log; then \
		echo "hold-report-bad: the report stopped without naming the missing stage"; exit 1; \
	fi
	@echo "hold-report-bad: failed as it should, on both inputs"

flow-final: flow-route $(FLOW_RESULTS)/final_hooks.stamp
	$(ORFS) finish

# Closing ECO on the routed database (flow/eco.tcl), as a run of its own. It starts
# from the routed run and sign-off's extraction of it, and ends in its own final
# report and GDS, which sign-off and the hand-off views take.
ECO_VARIANT ?= eco
ECO_RESULTS = $(FLOW_ROOT)/results/asap7/clic/$(ECO_VARIANT)
ECO_PARASITICS = $(FLOW_RESULTS)/eco_parasitics
ORFS_ECO = $(ORFS_COMMON) FLOW_VARIANT=$(ECO_VARIANT)

# Sign-off extracts with OpenRCX, the kit's rules and the via resistances of the
# platform, exactly as the final report does: on the clean run its SPEF of the routed
# database equals the final report's but for the date line, at every corner. The
# first round therefore reads the final report's SPEF and saves a 9-minute extraction.
$(ECO_PARASITICS)/parasitics/SS.spef: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(ECO_PARASITICS)/parasitics
	test -s $(FLOW_RESULTS)/6_final.spef
	cp $(FLOW_RESULTS)/6_final.spef $(ECO_PARASITICS)/parasitics/FF.spef
	cp $(FLOW_RESULTS)/6_final.spef $@

$(ECO_RESULTS)/6_eco_placed.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_PARASITICS)/parasitics/SS.spef flow/eco.tcl
	mkdir -p $(ECO_RESULTS)
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco \
		CLIC_ECO_BASE=$(FLOW_RESULTS) CLIC_ECO_SPEF=$(ECO_PARASITICS)/parasitics

# A stop on a pin without an access point (DRT-1231) lists the pin, whose net is then
# unrouted too, and routing starts again; any other failure ends the rule.
# $(call eco-route,VARIANT) routes that run's 6_eco_placed.odb into its 6_1_fill.odb.
eco-route = rm -f $(FLOW_ROOT)/results/asap7/clic/$(1)/eco_unroute.txt; \
	for attempt in 1 2 3; do \
		$(route-malloc) $(ORFS_COMMON) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) \
			RUN_LOG_NAME_STEM=6_eco_route \
			CLIC_ECO_UNROUTE=$(FLOW_ROOT)/results/asap7/clic/$(1)/eco_unroute.txt && exit 0; \
		grep -o 'DRT-1231\] Pin [^ ]*' $(FLOW_ROOT)/logs/asap7/clic/$(1)/6_eco_route.log | sed 's/.* Pin //' \
			>> $(FLOW_ROOT)/results/asap7/clic/$(1)/eco_unroute.txt || exit 1; \
		echo "eco: attempt $$attempt stopped on pins without access, routing again"; \
	done; exit 1

# ECO_ROUTE=fast routes the nets that the ECO unrouted in a scratch database where
# every other net is special wiring, splices their wires back and checks the result
# (flow/eco_route_split.tcl, _scratch, _merge and _check); full is flow/eco_route.tcl.
ECO_ROUTE ?= full
ECO_ROUTE_SCRIPTS_full = flow/eco_route.tcl
ECO_ROUTE_SCRIPTS_fast = flow/eco_wires.tcl $(foreach step,split scratch merge check,flow/eco_route_$(step).tcl)
ECO_ROUTE_SCRIPTS = $(ECO_ROUTE_SCRIPTS_$(ECO_ROUTE))
# um around the routed nets' guides that a scratch database keeps, and the most bins
# of 10 um that one batch of nets may cover (0: one batch). 48 held a scratch session
# to 3.2 GB on the trial (runs/eco-route-fast.rst).
ECO_ROUTE_MARGIN ?= 10
ECO_ROUTE_BINS ?= 0
eco-route-work = $(FLOW_ROOT)/objects/asap7/clic/$(1)/eco_route
eco-route-full = $(eco-route)

# $(call eco-route-fast,VARIANT) routes in batches of nets (flow/eco_route_split.tcl),
# one scratch session each. A pin without an access point stops it like any other
# failure, because only the routed nets' pins need one.
eco-route-step = $(route-malloc) $(ORFS_COMMON) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/eco_route_$(2).tcl) \
	RUN_LOG_NAME_STEM=6_eco_route_$(2)$(3) CLIC_ECO_WORK=$(call eco-route-work,$(1)) \
	CLIC_ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN) CLIC_ECO_ROUTE_BINS=$(ECO_ROUTE_BINS)
eco-route-fast = $(call eco-route-step,$(1),split) || exit 1; \
	batches=$$(cat $(call eco-route-work,$(1))/batches.txt) || exit 1; \
	for batch in $$(seq $$batches); do \
		$(call eco-route-step,$(1),scratch,_$$batch) CLIC_ECO_BATCH=$$batch || exit 1; \
	done; \
	$(call eco-route-step,$(1),merge) || exit 1; \
	$(call eco-route-step,$(1),check)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_eco_placed.odb $(ECO_ROUTE_SCRIPTS)
	$(call eco-route-$(ECO_ROUTE),$(ECO_VARIANT))

# Second ECO round (flow/eco2.tcl): setup, then hold, at sign-off's extraction of the
# first round's routed result. A run whose repairs are all swaps of a cell's
# threshold-voltage flavour has nothing to route; one that adds buffers routes their
# nets as above, which routes every signal net again.
ECO2_VARIANT ?= eco2
ECO2_RESULTS = $(FLOW_ROOT)/results/asap7/clic/$(ECO2_VARIANT)
# Sign-off's extraction of the first round's routed database
ECO2_PARASITICS = $(abspath build/signoff/$(ECO2_VARIANT)_start)
ECO2_HOLD_MARGIN ?= 5
ECO2_BUFFER ?= BUFx2_ASAP7_75t_R
# Drives the loads of an input port whose net is over a slew or capacitance limit
ECO2_PORT_BUFFER ?= BUFx4_ASAP7_75t_R

# Closing swaps (flow/eco2.tcl, its swap phase alone) at sign-off's extraction of the
# second round's routed result. A round that routes every signal net again gives each
# net new wires, so the repairs that its timer made on the old ones need not hold on
# the new. This round only swaps cells' threshold-voltage flavours, which keeps every
# wire, so sign-off reads the extraction that the round repaired against. What swaps
# cannot mend stays a miss.
# FINAL_VARIANT is the run that sign-off, the views and the pictures take.
ECO3_VARIANT ?= eco3
ECO3_RESULTS = $(FLOW_ROOT)/results/asap7/clic/$(ECO3_VARIANT)
# Sign-off's extraction of the second round's routed database
ECO3_PARASITICS = $(abspath build/signoff/$(ECO3_VARIANT)_start)
FINAL_VARIANT = $(ECO3_VARIANT)
FINAL_RESULTS = $(ECO3_RESULTS)

$(ECO2_PARASITICS)/parasitics/SS.spef: $(ECO_RESULTS)/6_final.odb
	$(SIGNOFF) run signoff/clic.toml -D variant=$(ECO_VARIANT) --only parasitics \
		-j $(SIGNOFF_CORES) --out $(ECO2_PARASITICS)

# Swaps, then buffers in a session of their own (flow/eco2.tcl, CLIC_ECO2_PHASE)
ECO2_RUN = $(ORFS_COMMON) FLOW_VARIANT=$(ECO2_VARIANT) run RUN_SCRIPT=$(abspath flow/eco2.tcl) \
	CLIC_ECO_BASE=$(ECO_RESULTS) CLIC_ECO_SPEF=$(ECO2_PARASITICS)/parasitics \
	CLIC_ECO2_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) CLIC_ECO2_BUFFER=$(ECO2_BUFFER) \
	CLIC_ECO2_PORT_BUFFER=$(ECO2_PORT_BUFFER) CLIC_ECO2_ROUTE=$(ECO2_RESULTS)/eco2_route.txt

$(ECO2_RESULTS)/6_eco2_swap.odb: $(ECO_RESULTS)/6_final.odb $(ECO2_PARASITICS)/parasitics/SS.spef flow/eco2.tcl
	mkdir -p $(ECO2_RESULTS)
	$(ECO2_RUN) RUN_LOG_NAME_STEM=6_eco2_swap CLIC_ECO2_PHASE=swap

$(ECO2_RESULTS)/6_eco_placed.odb: $(ECO2_RESULTS)/6_eco2_swap.odb
	$(ECO2_RUN) RUN_LOG_NAME_STEM=6_eco2_buffer CLIC_ECO2_PHASE=buffer

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_RESULTS)/6_eco_placed.odb $(ECO_ROUTE_SCRIPTS)
	@routed=$$(cat $(ECO2_RESULTS)/eco2_route.txt) || exit 1; \
	echo "eco2: $$routed nets to route"; \
	if test "$$routed" = 0; then \
		cp $(ECO2_RESULTS)/6_eco_placed.odb $@ && cp $(ECO2_RESULTS)/6_eco_placed.sdc $(ECO2_RESULTS)/6_1_fill.sdc; \
	else $(call eco-route-$(ECO_ROUTE),$(ECO2_VARIANT)); fi

# An ECO changes no logic, so sign-off's synthesized netlist stays the routed run's.
# The first round's result is only the second round's start, which reads its database
# and sign-off's extraction of it: the routed database is taken as it is, since the
# final report's session writes it back unchanged before its 14 minutes of extraction,
# IR and pictures, and the round gets no GDS and no clock report of its own.
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $< $@

# The second round's result is likewise only the closing swaps' start.
$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO2_RESULTS)/1_2_yosys.v
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	cp $< $@

$(ECO3_PARASITICS)/parasitics/SS.spef: $(ECO2_RESULTS)/6_final.odb
	$(SIGNOFF) run signoff/clic.toml -D variant=$(ECO2_VARIANT) --only parasitics \
		-j $(SIGNOFF_CORES) --out $(ECO3_PARASITICS)

# The swap phase writes 6_eco2_swap.odb of this run, with the fill and every wire in place
$(ECO3_RESULTS)/6_eco2_swap.odb: $(ECO2_RESULTS)/6_final.odb $(ECO3_PARASITICS)/parasitics/SS.spef flow/eco2.tcl
	mkdir -p $(ECO3_RESULTS)
	$(ORFS_COMMON) FLOW_VARIANT=$(ECO3_VARIANT) run RUN_SCRIPT=$(abspath flow/eco2.tcl) \
		CLIC_ECO_BASE=$(ECO2_RESULTS) CLIC_ECO_SPEF=$(ECO3_PARASITICS)/parasitics \
		CLIC_ECO2_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) CLIC_ECO2_BUFFER=$(ECO2_BUFFER) \
		CLIC_ECO2_PORT_BUFFER=$(ECO2_PORT_BUFFER) CLIC_ECO2_ROUTE=$(ECO3_RESULTS)/eco3_route.txt \
		RUN_LOG_NAME_STEM=6_eco3_swap CLIC_ECO2_PHASE=swap

$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/6_eco2_swap.odb
	cp $(FLOW_RESULTS)/1_2_yosys.v $(ECO3_RESULTS)/1_2_yosys.v
	cp $< $(ECO3_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_1_fill.sdc
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO3_RESULTS)/6_final.sdc
	$(ORFS_COMMON) FLOW_VARIANT=$(ECO3_VARIANT) do-6_report
	$(ORFS_COMMON) FLOW_VARIANT=$(ECO3_VARIANT) do-gds

flow-eco: flow-final $(ECO_RESULTS)/6_final.odb

flow-eco2: flow-eco $(ECO2_RESULTS)/6_final.odb

flow-eco3: flow-eco2 $(ECO3_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_VARIANT=$(ECO3_VARIANT) \
		$(call clock-reports,$(FLOW_ROOT)/reports/asap7/clic/$(ECO3_VARIANT),6_final)

# Trial of the ECO route on a routed database (ECO_TRIAL_ODB): ECO_TRIAL_BUFFERS
# buffers at register D pins, as the second round inserts them (flow/eco_trial.tcl),
# then the route that ECO_ROUTE selects
ECO_TRIAL_VARIANT ?= eco_trial
ECO_TRIAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
ECO_TRIAL_BUFFERS ?= 8
ECO_TRIAL_RESULTS = $(FLOW_ROOT)/results/asap7/clic/$(ECO_TRIAL_VARIANT)

eco-route-trial:
	mkdir -p $(ECO_TRIAL_RESULTS)
	$(ORFS_COMMON) FLOW_VARIANT=$(ECO_TRIAL_VARIANT) run RUN_SCRIPT=$(abspath flow/eco_trial.tcl) \
		RUN_LOG_NAME_STEM=6_eco_trial CLIC_TRIAL_ODB=$(abspath $(ECO_TRIAL_ODB)) \
		CLIC_TRIAL_BUFFERS=$(ECO_TRIAL_BUFFERS) CLIC_ECO2_BUFFER=$(ECO2_BUFFER)
	$(call eco-route-$(ECO_ROUTE),$(ECO_TRIAL_VARIANT))

# Seen to fail: the fast route on broken copies of a routed trial (flow/eco_route_break.tcl).
# Its last check takes a result with a held net's wires taken off, one with a routed
# net's wires taken off and one with a routed net cut open; its scratch route takes an
# input with a held net's patch over a routed net's pin, with three passes, because the
# router's later passes on tiles it cannot mend take more memory. Each must stop with
# its own message.
ECO_ROUTE_BAD_CASES ?= held unrouted open short
eco-route-bad:
	@for break in $(ECO_ROUTE_BAD_CASES); do \
		variant=$(ECO_TRIAL_VARIANT)_$$break; \
		input=$(ECO_TRIAL_RESULTS)/6_1_fill.odb; work=$(call eco-route-work,$(ECO_TRIAL_VARIANT)); steps=check; \
		case $$break in \
			held) code=FLW-0978;; \
			unrouted) code=FLW-0979;; \
			open) code=FLW-0980;; \
			short) code=FLW-0974; input=$(ECO_TRIAL_RESULTS)/6_eco_placed.odb; \
				work=$(FLOW_ROOT)/objects/asap7/clic/$$variant/eco_route; steps="split scratch";; \
		esac; \
		mkdir -p $(FLOW_ROOT)/results/asap7/clic/$$variant; \
		$(ORFS_COMMON) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(abspath flow/eco_route_break.tcl) \
			RUN_LOG_NAME_STEM=6_eco_route_break CLIC_ECO_BREAK=$$break CLIC_ECO_BREAK_ODB=$$input \
			CLIC_ECO_WORK=$(call eco-route-work,$(ECO_TRIAL_VARIANT)) > /dev/null || exit 1; \
		stopped=; \
		for step in $$steps; do \
			$(route-malloc) $(ORFS_COMMON) FLOW_VARIANT=$$variant run RUN_SCRIPT=$(abspath flow/eco_route_$$step.tcl) \
				RUN_LOG_NAME_STEM=6_eco_route_$$step CLIC_ECO_WORK=$$work CLIC_ECO_BATCH=1 \
				CLIC_ECO_ROUTE_MARGIN=$(ECO_ROUTE_MARGIN) CLIC_ECO_ROUTE_BINS=$(ECO_ROUTE_BINS) \
				DETAILED_ROUTE_END_ITERATION=3 > /dev/null || { stopped=$$step; break; }; \
		done; \
		if test -z "$$stopped"; then echo "eco-route-bad: the $$break case passed"; exit 1; fi; \
		grep -h "$$code" $(FLOW_ROOT)/logs/asap7/clic/$$variant/6_eco_route_$$stopped.log || \
			{ echo "eco-route-bad: the $$break case stopped without $$code"; exit 1; }; \
	done; echo "eco-route-bad: failed as it should"

# Seen to fail: the placed database against constraints with one that matches nothing
check-place-bad:
	mkdir -p $(FLOW_ROOT)/cases
	{ cat constraints/clic.sdc; echo 'set_false_path -from [get_ports no_such_port]'; } > $(FLOW_ROOT)/cases/unmatched.sdc
	@if $(CHECK_PLACE) RUN_LOG_NAME_STEM=3_9_check_place_bad CLIC_SDC=$(FLOW_ROOT)/cases/unmatched.sdc; then \
		echo "check-place-bad: the check passed a constraint that matches nothing"; exit 1; \
	else \
		echo "check-place-bad: failed as it should"; \
	fi

place: flow-place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan

# Floorplan and scan targets on the placed database
CHECK_FLOORPLAN = $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl)

check-floorplan:
	$(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=3_9_check_floorplan CLIC_CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb

# Seen to fail: the placed database held to an aspect target of 0.8
check-floorplan-bad:
	@if $(CHECK_FLOORPLAN) RUN_LOG_NAME_STEM=3_9_check_floorplan_bad CLIC_CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CLIC_ASPECT=0.8; then \
		echo "check-floorplan-bad: the check passed a wrong aspect ratio"; exit 1; \
	else \
		echo "check-floorplan-bad: failed as it should"; \
	fi

# Bump feed points for the sign-off configuration's [power] sources
bumps:
	CLIC_BUMP_ODB=$(FLOW_RESULTS)/2_floorplan.odb CLIC_BUMP_OUT=$(FLOW_REPORTS)/bumps.toml \
		openroad -no_init -exit $(abspath flow/bumps.tcl)
	cat $(FLOW_REPORTS)/bumps.toml
