# Trial of clock tree arguments on the placed database: tree, macro clocks, skew and slack
# before any repair. Run through ORFS's run target with the flow's settings, e.g.
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk ... run RUN_SCRIPT=flow/cts_trial.tcl \
#     RUN_LOG_NAME_STEM=4_trial_b CLIC_TRIAL_NAME=b CLIC_TRIAL_ARGS=-no_insertion_delay
# It writes 4_trial_NAME.odb beside the flow's results and leaves the flow's own files alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(CLIC_FLOW_DIR)/pre_cts.tcl
repair_clock_inverters
set_dont_use $::env(DONT_USE_CELLS)
set args [concat -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L $::env(CLIC_TRIAL_ARGS)]
puts "trial: clock_tree_synthesis $args"
clock_tree_synthesis {*}$args
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
source $::env(CLIC_FLOW_DIR)/macro_clocks.tcl
set ::clock_tree_built 1
read_sdc $::env(CLIC_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
report_worst_slack -max
report_worst_slack -min
report_tns
puts "trial: setup violators [sta::endpoint_violation_count max] hold violators [sta::endpoint_violation_count min]"
set n 0
foreach inst [[ord::get_db_block] getInsts] { if {[string match clkbuf* [$inst getName]] || [string match *delay* [$inst getName]]} {incr n} }
puts "trial: tree cells $n"
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {fanout}
report_checks -path_delay max -group_path_count 2 -format full_clock_expanded
orfs_write_db $::env(RESULTS_DIR)/4_trial_$::env(CLIC_TRIAL_NAME).odb
