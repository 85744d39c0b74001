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

# Synthesis; a change restarts the flow there
include $(CLIC_FLOW)/config_synth.mk

# Floorplan
export PRE_FLOORPLAN_TCL = $(CLIC_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(CLIC_FLOW)/post_floorplan.tcl
export CLIC_CLOCK_PORTS = clk ring_clk
export CLIC_CLOCK_MACRO_BUFFER = BUFx16f_ASAP7_75t_L
export CLIC_CLOCK_MACRO_GATE = ICGx5_ASAP7_75t_L
export IO_CONSTRAINTS = $(CLIC_FLOW)/pins.tcl
# Middle of the channel between the anchor SRAMs A0 and A1 on the frozen floorplan
export CLIC_CLOCK_PIN_X = 116
export MACRO_PLACEMENT_TCL = $(CLIC_FLOW)/macros.tcl
export TAPCELL_TCL = $(CLIC_FLOW)/tapcell.tcl
export PDN_TCL = $(CLIC_FLOW)/pdn.tcl
# Outline frozen with the RTL (53% starting utilization of the frozen netlist, 1.6 tall)
export CLIC_DIE_AREA = 0 0 190.94 305.64
export CLIC_CORE_AREA = 2.16 2.16 188.78 303.48
export CLIC_UTILIZATION = 0.53
export CLIC_ASPECT = 1.6
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TIE_SEPARATION = 5

# Placement
export PRE_GLOBAL_PLACE_TCL = $(CLIC_FLOW)/pre_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CLIC_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(CLIC_FLOW)/post_place.tcl
export CLIC_SYNC_FIRST_STAGE = stage1_q
export CLIC_RESET_SYNCS = u_core_reset_sync u_ring_reset_sync u_ring_reset_core_sync
# Scan enable tree, leaves first: loads per buffer, buffer, name
export CLIC_SCAN_EN_TREE = 24 BUFx4_ASAP7_75t_R scan_en_leaf 12 BUFx8_ASAP7_75t_R scan_en_branch 8 BUFx12_ASAP7_75t_R scan_en_trunk
export PLACE_DENSITY = 0.60
# Global placement is timing-driven through CLIC_GPL_ARGS = -timing_driven
# (pre_place.tcl). ORFS's own switch stays off, because it first removes the
# 7,296 synthesis buffers, after which the placer's repair fixed under one net a
# second. The placer's repair buffers flop outputs that also feed the next SI;
# flow/scan_order.tcl follows such buffers and removes those the new order leaves
# without loads. CLIC_GPL_ARGS= (empty) gives wirelength-driven placement.
export GPL_TIMING_DRIVEN = 0
export CLIC_GPL_ARGS ?= -timing_driven
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Timing at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical, for the clock report's slew
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Repair margins, in ps, here and in the closing ECO
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 8
export SLEW_MARGIN = 5
export CAP_MARGIN = 5
export TNS_END_PERCENT = 100

# Clock tree and routing
include $(CLIC_FLOW)/config_tree.mk

# Final report
export PRE_FINAL_REPORT_TCL = $(CLIC_FLOW)/layer_rc.tcl
