# Setup after global placement at the slow corner: WNS, TNS and the five worst paths
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

set failing [find_timing_paths -scenes slow -path_delay max -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set tns 0.0
foreach path $failing {
  set tns [expr {$tns + [$path slack]}]
}
set worst [find_timing_paths -scenes slow -path_delay max -group_path_count 1 -sort_by_slack]

set report [open $::env(REPORTS_DIR)/3_9_place_timing.txt w]
puts $report [format "slow corner setup: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  [sta::time_sta_ui [[lindex $worst 0] slack]] [sta::time_sta_ui $tns] [llength $failing]]
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format summary \
  >> $::env(REPORTS_DIR)/3_9_place_timing.txt
puts [exec cat $::env(REPORTS_DIR)/3_9_place_timing.txt]
