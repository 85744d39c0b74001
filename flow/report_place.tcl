# Setup after global placement at the slow corner: WNS, TNS and the five worst paths
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
estimate_parasitics -placement

proc setup_summary {label args} {
  set failing [find_timing_paths -scenes slow -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 -sort_by_slack {*}$args]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [$path slack]}]
  }
  set count [llength $failing]
  # Each search frees the paths of the one before, so the worst comes last.
  set worst [find_timing_paths -scenes slow -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  return [format "%s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $label \
    [sta::time_sta_ui [[lindex $worst 0] slack]] [sta::time_sta_ui $tns] $count]
}

# The scan enable's tree is not yet repaired here, so register-launched paths are shown apart.
set file $::env(REPORTS_DIR)/3_9_place_timing.txt
set report [open $file w]
puts $report [setup_summary "slow corner setup, all paths"]
puts $report [setup_summary "slow corner setup, from registers" -from [all_registers -clock_pins]]
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format summary >> $file
report_checks -path_delay max -scenes slow -group_path_count 5 -format summary \
  -from [all_registers -clock_pins] >> $file
puts [exec cat $file]
