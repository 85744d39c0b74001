# ORFS settings of clic from the clock tree on; a change restarts the layout there

# Clock tree
# One strong buffer throughout, estimated on M5. Port budgets follow the built tree,
# so the constraints are read again there before timing repair.
export PRE_CTS_TCL = $(CLIC_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CLIC_FLOW)/post_cts.tcl
export MIN_CLK_ROUTING_LAYER = M4

# Routing
# Timing is repaired once, after the tree; global routing then only reports it.
export SKIP_INCREMENTAL_REPAIR = 1
