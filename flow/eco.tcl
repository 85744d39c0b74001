# ECO on the routed database: repair what sign-off's extraction shows, then move
# what changed and unroute its nets.
#
# Reads CLIC_ECO_BASE/6_final.odb (the routed run) and sign-off's parasitics of that
# run (CLIC_ECO_SPEF/SS.spef and FF.spef, for the slow and fast corners). Splits clock
# leaves that reach too far (flow/clock_leaves.tcl), then repairs slew and capacitance, setup at the slow corner and hold at both, with the constraints
# of the flow (scan enable free, so that shift paths are timed too). Cells that were
# there before stay locked while the new and resized ones are legalized; every net
# whose pins changed or moved loses its wires. Writes 6_eco_placed.odb and .sdc of this
# run, which flow/eco_route.tcl routes.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {CLIC_ECO_BASE CLIC_ECO_SPEF} {
  if {![info exists ::env($name)]} {
    utl::error FLW 950 "eco: $name is not set"
  }
}
set base $::env(CLIC_ECO_BASE)
set spef_dir $::env(CLIC_ECO_SPEF)
foreach file [list $base/6_final.odb $spef_dir/SS.spef $spef_dir/FF.spef] {
  if {![file exists $file]} {
    utl::error FLW 951 "eco: $file is missing"
  }
}

read_db $base/6_final.odb
set block [ord::get_db_block]
remove_fillers

# The placer's grid must exist before the resizer inserts buffers, or a single-load
# insertion stops with a floating-point exception in the legalizer. On the routed,
# legal database this moves nothing, which is checked.
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
    utl::error FLW 954 "eco: the legalizer moved [$inst getName] on the routed database"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CLIC_FLOW_DIR)/layer_rc.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Nets that change get estimates from their global routes; the rest keep sign-off's
# extraction at each corner. Fillers go first, because removing them after the
# estimate leaves the estimator's state inconsistent (EST-0104).
if {![grt::have_routes]} {
  utl::error FLW 952 "eco: $base/6_final.odb holds no global routes"
}
estimate_parasitics -global_routing
read_spef -corner slow $spef_dir/SS.spef
read_spef -corner fast $spef_dir/FF.spef
set ::clock_tree_built 1
read_sdc $::env(CLIC_SDC)

proc eco_report {stage} {
  puts "eco: $stage"
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -format end -digits 4
  }
  report_tns -digits 4
  report_check_types -max_slew -max_capacitance -violators -digits 4
}
eco_report "start"

# Each net's pins, with their cells' masters and places, to find what the repair touched
proc pin_signature {block} {
  set signature [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signature [$net getName] [lsort $pins]
  }
  return $signature
}
set before [pin_signature $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

set_propagated_clock [all_clocks]

# Clock leaves first, so that the repairs see their arrivals
source $::env(CLIC_FLOW_DIR)/clock_leaves.tcl
puts "eco: [clock_leaf_split $::env(CLIC_CLOCK_REACH) $::env(CTS_BUF_LIST)] clock leaf buffers"
eco_report "after the clock leaves"

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
eco_report "after repair_design"
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_buffer_removal -verbose
eco_report "after setup repair"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
eco_report "after hold repair"

# Legalize the new and resized cells around the cells that stayed as they were
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute every net whose pins changed or moved
set after [pin_signature $block]
set rerouted 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $removed removed, $rerouted nets to reroute"

# On a routed database the incremental router can leave overflow that the guides
# of the changed nets do not need to clear (GRT-0116 on run keep's 473 nets, with
# the block's global routing at 16% of its resources and no overflow). Detailed
# routing decides: the routed result must have no violations, and sign-off's
# routing and drc checks read it.
global_route -end_incremental -allow_congestion
eco_report "before detailed routing (changed nets estimated from their global routes)"

# Saved ahead of detailed routing (flow/eco_route.tcl), which a pin without an
# access point can stop hours in
orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_placed.sdc
