# Hand-off views of clic; included by the top Makefile after flow/flow.mk

.PHONY: views views-only check-views check-views-bad pin-order views-database

# Views of the final database of run $(FINAL_VARIANT), with their work files beside
# them. VIEWS_BUILD moves both, for a trial on the database of another run, and
# VIEWS_RUN names that run in the pin table and the port timing.
VIEWS_BUILD ?= $(FLOW_ROOT)/views
VIEWS = $(abspath $(VIEWS_BUILD))/$(FINAL_VARIANT)
VIEWS_WORK = $(abspath $(VIEWS_BUILD))/$(FINAL_VARIANT)_work
VIEWS_ODB = $(FINAL_RESULTS)/6_final.odb
VIEWS_CORES ?= 2
VIEWS_RUN ?= $(FINAL_VARIANT)
VIEW_FILES = clic.gds clic.lef clic.v clic_pins.rst clic_SS.lib clic_FF.lib clic_TT.lib \
	clic_SS.spef clic_FF.spef clic_TT.spef clic_func.sdc clic_shift.sdc

# Each session loads one corner, because with several loaded the fast model would
# take the slow corner's clock-to-output
VIEWS_CORNER_SS = slow
VIEWS_CORNER_FF = fast
VIEWS_CORNER_TT = typical
ORFS_VIEWS = $(ORFS_COMMON) FLOW_VARIANT=$(FINAL_VARIANT) run NUM_CORES=$(VIEWS_CORES) \
	LOG_DIR=$(VIEWS_WORK)/logs REPORTS_DIR=$(VIEWS_WORK)/logs OBJECTS_DIR=$(VIEWS_WORK)/logs \
	TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	CLIC_VIEWS_ODB=$(VIEWS_ODB)

views: flow-eco3
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-only

views-only: $(addprefix $(VIEWS)/,$(VIEW_FILES)) $(VIEWS_WORK)/port_timing.rst
	$(PYTHON) scripts/check_views.py $(VIEWS)
	ls -l $(VIEWS)

check-views:
	$(PYTHON) scripts/check_views.py $(VIEWS)

# Seen to fail: the check on copies of the views with one view broken in each
check-views-bad: views-only
	$(PYTHON) scripts/break_views.py $(VIEWS) $(VIEWS_WORK)/bad

# Size and date of the final database, rewritten only when they change. The views
# follow it without make reaching the flow's own rules for these files.
VIEWS_DATABASE = $(VIEWS_WORK)/database.txt

$(VIEWS_DATABASE): views-database
	mkdir -p $(dir $@)
	ls -l --time-style=full-iso $(VIEWS_ODB) $(FINAL_RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.v > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Layout and netlist as the ECO route left them
$(VIEWS)/clic.gds: $(VIEWS_DATABASE)
	mkdir -p $(VIEWS)
	cp $(FINAL_RESULTS)/6_final.gds $@

$(VIEWS)/clic.v: $(VIEWS_DATABASE)
	mkdir -p $(VIEWS)
	cp $(FINAL_RESULTS)/6_final.v $@

# Sign-off's own extraction of the final database, one SPEF a corner. VIEWS_SPEF_DIR
# names the folder of a whole sign-off run's extraction of the same database, which
# make signoff passes; without it the views run that extraction themselves.
VIEWS_SPEF_DIR ?=
ifeq ($(VIEWS_SPEF_DIR),)
VIEWS_EXTRACTION = $(VIEWS_WORK)/extraction/parasitics

$(VIEWS_EXTRACTION)/SS.spef $(VIEWS_EXTRACTION)/FF.spef $(VIEWS_EXTRACTION)/TT.spef &: $(VIEWS_DATABASE)
	$(SIGNOFF) run signoff/clic.toml -D variant=$(FINAL_VARIANT) --only parasitics -j 1 --out $(VIEWS_WORK)/extraction
else
VIEWS_EXTRACTION = $(VIEWS_SPEF_DIR)
endif

$(VIEWS)/clic_%.spef: $(VIEWS_EXTRACTION)/%.spef
	mkdir -p $(VIEWS)
	cp $< $@

# Abstract with the M8 and M9 supply pins, and the pin order
$(VIEWS)/clic.lef: $(VIEWS_DATABASE) scripts/abstract_lef.tcl
	mkdir -p $(VIEWS)
	$(ORFS_VIEWS) RUN_SCRIPT=$(abspath scripts/abstract_lef.tcl) RUN_LOG_NAME_STEM=views_abstract \
		CLIC_VIEWS_OUT=$@.part
	mv $@.part $@

$(VIEWS)/clic_pins.rst: $(VIEWS_DATABASE) scripts/pin_order.tcl
	mkdir -p $(VIEWS)
	$(ORFS_VIEWS) RUN_SCRIPT=$(abspath scripts/pin_order.tcl) RUN_LOG_NAME_STEM=views_pins \
		CLIC_PIN_ODB=$(VIEWS_ODB) CLIC_PIN_RUN="$(VIEWS_RUN)" CLIC_PIN_OUT=$@.part
	mv $@.part $@

# The committed pin table, generated from the final database
pin-order: $(VIEWS)/clic_pins.rst
	cp $< doc/pins.rst

# Timing models from the committed constraints less their one set_driving_cell
$(VIEWS_WORK)/clic_views.sdc: constraints/clic.sdc
	mkdir -p $(dir $@)
	@test "$$(grep -c '^set_driving_cell' $<)" = 1 || { echo "views: $< must have exactly one set_driving_cell line"; exit 1; }
	grep -v '^set_driving_cell' $< > $@

$(VIEWS)/clic_%.lib: $(VIEWS_DATABASE) $(VIEWS_EXTRACTION)/%.spef $(VIEWS_WORK)/clic_views.sdc flow/views.tcl
	mkdir -p $(VIEWS)
	$(ORFS_VIEWS) RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_liberty_$* \
		CORNERS=$(VIEWS_CORNER_$*) CLIC_VIEWS_LIBRARY=clic_$* CLIC_VIEWS_SPEF=$(VIEWS_EXTRACTION)/$*.spef \
		CLIC_VIEWS_SDC=$(VIEWS_WORK)/clic_views.sdc CLIC_VIEWS_OUT=$@.part
	mv $@.part $@

# Constraints of each mode as sign-off reads them, written at SS, and the worst
# path through a few named ports at SS and FF
VIEWS_INPUTS = rx0_tdata[0] xch_tdata[0] ring_in_data[0]
VIEWS_OUTPUTS = rx0_tready cx0_tdata[0] cx0_tlast xch_tready ring_out_data[0]
VIEWS_SDC = $(ORFS_VIEWS) RUN_SCRIPT=$(abspath scripts/mode_sdc.tcl) CLIC_VIEWS_SDC=$(abspath constraints/clic.sdc)

$(VIEWS)/clic_func.sdc $(VIEWS_WORK)/ports_SS.json &: $(VIEWS_DATABASE) $(VIEWS_EXTRACTION)/SS.spef constraints/clic.sdc scripts/mode_sdc.tcl
	mkdir -p $(VIEWS)
	$(VIEWS_SDC) RUN_LOG_NAME_STEM=views_sdc_func CORNERS=slow CLIC_VIEWS_MODE=func \
		CLIC_VIEWS_SPEF=$(VIEWS_EXTRACTION)/SS.spef CLIC_VIEWS_OUT=$(VIEWS)/clic_func.sdc.part \
		CLIC_VIEWS_PORTS="$(VIEWS_INPUTS) $(VIEWS_OUTPUTS)" CLIC_VIEWS_PORT_REPORT=$(VIEWS_WORK)/ports_SS.json.part
	mv $(VIEWS_WORK)/ports_SS.json.part $(VIEWS_WORK)/ports_SS.json
	mv $(VIEWS)/clic_func.sdc.part $(VIEWS)/clic_func.sdc

$(VIEWS)/clic_shift.sdc: $(VIEWS_DATABASE) $(VIEWS_EXTRACTION)/SS.spef constraints/clic.sdc scripts/mode_sdc.tcl
	mkdir -p $(VIEWS)
	$(VIEWS_SDC) RUN_LOG_NAME_STEM=views_sdc_shift CORNERS=slow CLIC_VIEWS_MODE=shift \
		CLIC_VIEWS_SPEF=$(VIEWS_EXTRACTION)/SS.spef CLIC_VIEWS_OUT=$@.part CLIC_VIEWS_PORTS=
	mv $@.part $@

$(VIEWS_WORK)/ports_FF.json: $(VIEWS_DATABASE) $(VIEWS_EXTRACTION)/FF.spef constraints/clic.sdc scripts/mode_sdc.tcl
	$(VIEWS_SDC) RUN_LOG_NAME_STEM=views_ports_FF CORNERS=fast CLIC_VIEWS_MODE=func \
		CLIC_VIEWS_SPEF=$(VIEWS_EXTRACTION)/FF.spef CLIC_VIEWS_OUT=$(VIEWS_WORK)/clic_func_FF.sdc \
		CLIC_VIEWS_PORTS="$(VIEWS_INPUTS) $(VIEWS_OUTPUTS)" CLIC_VIEWS_PORT_REPORT=$@.part
	mv $@.part $@

# Models against the block's own timing at those ports, for doc/integration.rst
$(VIEWS_WORK)/port_timing.rst: $(VIEWS_WORK)/ports_SS.json $(VIEWS_WORK)/ports_FF.json \
		$(VIEWS)/clic_SS.lib $(VIEWS)/clic_FF.lib scripts/port_timing.py
	$(PYTHON) scripts/port_timing.py $(VIEWS) SS=$(VIEWS_WORK)/ports_SS.json FF=$(VIEWS_WORK)/ports_FF.json \
		--inputs $(foreach port,$(VIEWS_INPUTS),'$(port)') --outputs $(foreach port,$(VIEWS_OUTPUTS),'$(port)') \
		--run "$(VIEWS_RUN)" > $@.part
	mv $@.part $@
	cat $@
