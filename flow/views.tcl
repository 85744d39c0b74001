# Hand-off timing view of one corner, and the abstract
# Run once a corner: with both loaded, the fast view takes the slow clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# The timing model counts an input's driving cell into every arc, so views go without it
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

set views $::env(CLIC_VIEWS_DIR)
file mkdir $views
write_timing_model -library_name clic_$::env(CORNERS) $views/clic_$::env(CORNERS).lib
if {$::env(CORNERS) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/clic.lef
}
