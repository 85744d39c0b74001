# Constraints again on the built tree, then repair
# Port budgets count from the mean arrival at the registers, which only the tree gives.
set ::clock_tree_built 1
read_sdc $::env(CLIC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
