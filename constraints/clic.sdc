# clic timing constraints, in ps and fF

foreach name {CLIC_MODE CLIC_SCAN_EN} {
  if {![info exists ::env($name)]} {
    error "clic.sdc: set $name (CLIC_MODE func or shift, CLIC_SCAN_EN held or free)"
  }
}
set mode $::env(CLIC_MODE)
set scan_en_held [expr {$::env(CLIC_SCAN_EN) eq "held"}]
if {$mode ni {func shift} || $::env(CLIC_SCAN_EN) ni {held free}} {
  error "clic.sdc: unknown CLIC_MODE $mode or CLIC_SCAN_EN $::env(CLIC_SCAN_EN)"
}

# Clocks
set core_period [expr {$mode eq "func" ? 1000 : 10000}]
set ring_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Functional mode runs with test_mode low, which releases the synchronized resets.
# Shift mode raises test_mode so that scan capture controls every flop.
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports test_mode]
if {$scan_en_held} {
  # Sign-off holds the scan enable at its mode's level.
  # The flow leaves it free so that shift paths and clock-gated flops get hold repair.
  set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports scan_en]
} elseif {$mode eq "func"} {
  # The free enable would otherwise be timed at the 1 ns functional clock into its
  # 16,000 loads. It only switches in test, under the 10 ns shift clock, so the flow
  # gives its paths ten cycles. Its paths into ring_clk flops fall under the crossing
  # bound below, so they get a bound of their own that takes precedence over it.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  set_max_delay -ignore_clock_latency 9000 -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# Drivers, loads and derates
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM and register-file views are typical-only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set core_static [expr {0.45 * $core_period}]
set ring_static [expr {0.45 * $ring_period}]

# Exchange stream
set stream_budget [expr {$mode eq "func" ? 500 : $core_static}]
set inputs [get_ports {xch_tvalid xch_tdata[*] xch_tlast}]
set_input_delay {*}$core -max $stream_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $stream_budget [get_ports xch_tready]
set_output_delay {*}$core -min 0 [get_ports xch_tready]

# Received lanes
set lane_budget [expr {$mode eq "func" ? 450 : $core_static}]
set inputs [get_ports {rx0_tvalid rx0_tdata[*] rx0_tuser[*] rx0_tlast rx1_tvalid rx1_tdata[*] rx1_tuser[*] rx1_tlast}]
set_input_delay {*}$core -max $lane_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set outputs [get_ports {rx0_tready rx1_tready}]
set_output_delay {*}$core -max $lane_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# Cancelled lanes
set outputs [get_ports {cx0_tvalid cx0_tdata[*] cx0_tuser[*] cx0_tlast cx1_tvalid cx1_tdata[*] cx1_tuser[*] cx1_tlast}]
set_output_delay {*}$core -max $lane_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# Register ring
set inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -max 4000 $inputs
set_input_delay {*}$ring -min 0 $inputs
set outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -max 4000 $outputs
set_output_delay {*}$ring -min 0 $outputs

# Scan chains, 0 to 6 on clk and 7 on ring_clk
set inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max $core_static $inputs
set_input_delay {*}$core -min 0 $inputs
set_input_delay {*}$ring -max $ring_static [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max $core_static $outputs
set_output_delay {*}$core -min 0 $outputs
set_output_delay {*}$ring -max $ring_static [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Static test inputs
# They count from clk; their paths into the ring domain fall under the crossing bound.
set inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_static $inputs
set_input_delay {*}$core -min 0 $inputs

# Resets
# rst_n and ring_rst_n are asynchronous and enter two-flop synchronizers. The zero
# input delay only gives the timer a launch clock; the bound below replaces it.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# Bound the wire to the first stage by one core period and drop its hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The two clocks are asynchronous and every crossing ends in a synchronizer or a held register.
# Bound each path by one core period and drop its hold check, which has no meaning across them.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same bound from the ring side into the core.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
