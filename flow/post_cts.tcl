source $::env(CLIC_FLOW_DIR)/macro_clocks.tcl

# Constraints again on the built tree, then repair
# Port budgets count from the mean arrival at the registers, which only the tree gives.
set ::clock_tree_built 1
read_sdc $::env(CLIC_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup repair works on the worst path only, for a bounded number of moves: with
# some 14,000 failing endpoints the full repair made no progress in a quarter of an
# hour, and the misses are the RTL's to fix.
repair_timing -setup -repair_tns 0 -max_iterations 400 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
