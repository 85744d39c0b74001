# ORFS design configuration of clic on ASAP7

CLIC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
CLIC_FLOW := $(CLIC_ROOT)/flow
export CLIC_FLOW_DIR = $(CLIC_FLOW)

export DESIGN_NAME = clic
export DESIGN_NICKNAME = clic
export PLATFORM = asap7

# Sources
# design.json lists the RTL once it exists; the package comes first either way.
CLIC_RTL_FILES ?= $(shell cd $(CLIC_ROOT) && python3 $(CLIC_FLOW)/rtl_files.py)
ifneq ($(CLIC_PACKAGE),)
export VERILOG_FILES = $(CLIC_PACKAGE) $(filter-out %/clic_pkg.sv,$(CLIC_RTL_FILES))
else
export VERILOG_FILES = $(CLIC_RTL_FILES)
endif
# Synthesis takes only the clocks, so that a constraint change restarts the layout alone
export CLIC_SDC = $(CLIC_ROOT)/constraints/clic.sdc
export SDC_FILE = $(CLIC_FLOW)/synth.sdc
export CLIC_MODE ?= func
export CLIC_SCAN_EN = free

# Macros
CLIC_MACROS = fakeram7_2048x39 fakeram_256x128 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(CLIC_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(CLIC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
# The GDS merge reads this as one regular expression
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# The first flavour gives the flops, ties and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(CLIC_FLOW)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_MEMORY_MAX_BITS = 16384
export CLIC_CLOCK_GATE_MIN_FLOPS = 8
export CLIC_SYNTH_DONT_USE ?=

# Floorplan
export PRE_FLOORPLAN_TCL = $(CLIC_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(CLIC_FLOW)/scan_swap.tcl
export IO_CONSTRAINTS = $(CLIC_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CLIC_FLOW)/macros.tcl
export TAPCELL_TCL = $(CLIC_FLOW)/tapcell.tcl
export PDN_TCL = $(CLIC_FLOW)/pdn.tcl
export CLIC_UTILIZATION = 0.53
export CLIC_ASPECT = 1.6
export CLIC_CORE_MARGIN = 2.16
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TIE_SEPARATION = 5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CLIC_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(CLIC_FLOW)/post_place.tcl
export CLIC_SYNC_FIRST_STAGE = stage1_q
export CLIC_RESET_SYNCS = u_core_reset_sync u_ring_reset_sync
export CLIC_SCAN_EN_BUFFER = BUFx4_ASAP7_75t_R
export PLACE_DENSITY = 0.60
# The timing-driven placer's first repair_design did not finish in 55 minutes
# on 131,000 nets, so global placement runs on wirelength and density alone and
# the placed timing is reported after it.
export GPL_TIMING_DRIVEN = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Timing at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Clock tree and routing
include $(CLIC_FLOW)/config_tree.mk

# Final report
export PRE_FINAL_REPORT_TCL = $(CLIC_FLOW)/layer_rc.tcl
