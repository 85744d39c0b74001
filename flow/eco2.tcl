# Second ECO round on the routed database, and the closing swaps after it: setup and
# hold at sign-off's extraction.
#
# Reads CLIC_ECO_BASE/6_final.odb (the first round's routed result) and sign-off's
# parasitics of it (CLIC_ECO_SPEF/SS.spef and FF.spef). The first round times the nets
# that it changes from their global routes, and the platform's layer values read about
# twice the wire capacitance that sign-off's extraction finds on a long routed net
# (xch_tdata[21] of release run 1.0: 13.05 fF estimated for its 75 um, 6.01 fF
# extracted), so a hold buffer on a long net comes out faster once routed.
#
# Repairs come first without touching a wire (CLIC_ECO2_PHASE swap). Each endpoint
# below SETUP_SLACK_MARGIN (ps) at the slow corner has the combinational cells of its
# worst path take a faster threshold-voltage flavour of the same footprint, while hold
# through each swapped cell keeps CLIC_ECO2_HOLD_MARGIN (or what it had) at both
# corners. Then each endpoint below CLIC_ECO2_HOLD_MARGIN at either corner has the
# cells of its path take a slower flavour, while setup keeps SETUP_SLACK_MARGIN (or
# what it had). No swap may newly break a slew or capacitance limit. The extraction
# stays valid for those cells. This phase reads CLIC_ECO_BASE/6_final.odb and writes
# 6_eco2_swap.odb of this run; the closing swaps (flow/flow.mk, run eco3) are this
# phase alone on the second round's routed result.
#
# A buffer inserted in the session that swapped masters stops with EST-0104
# (inconsistent parasitics state), so the buffers come in a session of their own
# (CLIC_ECO2_PHASE buffer), which reads 6_eco2_swap.odb with the same extraction. An
# endpoint still short gets a buffer at its pin, whose new wire is a few microns
# long; only the buffer's two nets are unrouted. An input port whose net is over a
# slew or capacitance limit gets a buffer beside it (CLIC_ECO2_PORT_BUFFER), since
# repair_design leaves a port that case analysis holds. This phase writes 6_eco_placed.odb
# and .sdc of this run, and CLIC_ECO2_ROUTE, the count of nets that
# flow/eco_route.tcl must route (0 when every repair was a swap).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach name {CLIC_ECO2_PHASE CLIC_ECO_BASE CLIC_ECO_SPEF CLIC_ECO2_HOLD_MARGIN CLIC_ECO2_ROUTE
  CLIC_ECO2_BUFFER CLIC_ECO2_PORT_BUFFER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "eco2: $name is not set"
  }
}
set base $::env(CLIC_ECO_BASE)
set spef_dir $::env(CLIC_ECO_SPEF)
set hold_margin $::env(CLIC_ECO2_HOLD_MARGIN)
set setup_margin $::env(SETUP_SLACK_MARGIN)
set buffer_cell $::env(CLIC_ECO2_BUFFER)
set phase $::env(CLIC_ECO2_PHASE)
set swapped $::env(RESULTS_DIR)/6_eco2_swap.odb
if {$phase eq "swap"} {
  set start $base/6_final.odb
} elseif {$phase eq "buffer"} {
  set start $swapped
} else {
  utl::error FLW 965 "eco2: unknown CLIC_ECO2_PHASE $phase (swap or buffer)"
}
foreach file [list $start $spef_dir/SS.spef $spef_dir/FF.spef] {
  if {![file exists $file]} {
    utl::error FLW 961 "eco2: $file is missing"
  }
}

read_db $start
set block [ord::get_db_block]
set ::db [ord::get_db]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(CLIC_FLOW_DIR)/layer_rc.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl
set ::dont_use {}
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set ::dont_use $::env(DONT_USE_CELLS)
  set_dont_use $::dont_use
}

if {$phase eq "swap"} {
  # No net changes: sign-off's extraction times every one
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
} else {
  # New nets get estimates from their global routes, every other net keeps sign-off's
  # extraction. Fillers go first (EST-0104) and come back after routing.
  remove_fillers

  # The placer's grid must exist before a single-load insertion, or the legalizer
  # stops with a floating-point exception; on the legal database it moves nothing.
  # It comes ahead of the estimate, which a later legalization leaves inconsistent.
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
      utl::error FLW 964 "eco2: the legalizer moved [$inst getName] on the routed database"
    }
  }
  if {![grt::have_routes]} {
    utl::error FLW 962 "eco2: $start holds no global routes"
  }
  estimate_parasitics -global_routing
  read_spef -corner slow $spef_dir/SS.spef
  read_spef -corner fast $spef_dir/FF.spef
}
set ::clock_tree_built 1
read_sdc $::env(CLIC_SDC)

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Hold (min) or setup (max) slack (ps) of one endpoint pin, the worse of the corners
proc endpoint_slack {pin side} {
  set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [ps [[lindex $ends 0] slack]]
}

proc hold_slack {pin} {
  return [endpoint_slack $pin min]
}

proc output_pins {inst} {
  set pins {}
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq "output"} {
      lappend pins $pin
    }
  }
  $iterator finish
  return $pins
}

# Worst setup (max) or hold (min) slack (ps) through any output of an instance, the
# worse of the corners
proc slack_through {side inst} {
  set worst 1e9
  foreach pin [output_pins $inst] {
    foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1] {
      set worst [expr {min($worst, [ps [$end slack]])}]
    }
  }
  return $worst
}

# A swap keeps the connections, so only slew and capacitance can change (the fanout
# count, sta::max_fanout_violation_count, also crashes on this database)
proc limit_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc is_dont_use {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The other threshold-voltage flavours of the same cell that are faster (toward SLVT)
# or slower (toward RVT), the farthest first
proc flavours_farthest {direction master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem flavour]} {
    return {}
  }
  set order {SL L R}
  set at [lsearch $order $flavour]
  if {$direction eq "faster"} {
    set names [lrange $order 0 [expr {$at - 1}]]
  } else {
    set names [lreverse [lrange $order [expr {$at + 1}] end]]
  }
  set found {}
  foreach next $names {
    set name $stem$next
    if {![is_dont_use $name] && [$::db findMaster $name] ne "NULL"} {
      lappend found $name
    }
  }
  return $found
}

# Endpoint pins below a setup (max) or hold (min) slack (ps), worst first
proc endpoints_below {side margin} {
  set pins {}
  foreach end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack] {
    lappend pins [[$end vertex] pin]
  }
  return $pins
}

# Registers, latches, clock gates and memories end the walk back along a path
proc is_storage {db_inst} {
  set master [$db_inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

# The combinational cells of the worst hold (min) or setup (max) path into a pin, each
# as its database and its timing instance, from the pin backwards, up to the launching
# register or the port
proc path_cells {pin side} {
  set end [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 1] 0]
  set endpoint [sta::sta_to_db_inst [$pin instance]]
  set cells {}
  # The path's pins come from the endpoint backwards
  foreach path_pin [[$end path] pins] {
    if {[$path_pin is_top_level_port]} {
      break
    }
    set sta_inst [$path_pin instance]
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst eq $endpoint} {
      continue
    }
    if {[is_storage $inst]} {
      break
    }
    if {[lsearch -exact -index 0 $cells $inst] < 0} {
      lappend cells [list $inst $sta_inst]
    }
  }
  return $cells
}

proc eco2_report {stage} {
  puts "eco2: $stage"
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  foreach corner {slow fast} {
    report_checks -path_delay min -corner $corner -format end -digits 4
  }
  report_tns -digits 4
  puts "eco2: slew and capacitance misses [limit_misses]"
}

eco2_report "start ($phase)"
set misses [limit_misses]
set short [endpoints_below min $hold_margin]
puts "eco2: [llength $short] endpoints below the hold margin of $hold_margin ps"

# Swaps along the worst path of one side (max or min) into a pin, until its slack on
# that side reaches TARGET. Each cell of the path tries in turn the flavours that the
# command FLAVOURS gives for its master, and keeps one only if the pin gains, the other
# side's slack through the cell (the command GUARD) keeps GUARD_MARGIN or what it had,
# and no slew or capacitance limit is newly broken. Returns the pin's slack and the
# swaps kept.
proc swap_path {pin side target flavours guard guard_margin misses} {
  set names {max setup min hold}
  set other [dict get $names [expr {$side eq "max" ? "min" : "max"}]]
  set slack [endpoint_slack $pin $side]
  set swaps 0
  if {$slack >= $target} {
    return [list $slack $swaps]
  }
  set cells [path_cells $pin $side]
  puts [format "eco2: %s %s at %.2f ps, %d cells on its path" [get_full_name $pin] \
    [dict get $names $side] $slack [llength $cells]]
  foreach cell $cells {
    if {$slack >= $target} {
      break
    }
    lassign $cell inst sta_inst
    set original [[$inst getMaster] getName]
    set guard_before [{*}$guard $sta_inst]
    foreach flavour [{*}$flavours $original] {
      $inst swapMaster [$::db findMaster $flavour]
      set slack_after [endpoint_slack $pin $side]
      set guard_after [{*}$guard $sta_inst]
      if {$slack_after > $slack && $guard_after >= min($guard_margin, $guard_before)
          && [limit_misses] <= $misses} {
        puts [format "eco2: %s %s -> %s, %s %.2f -> %.2f ps, %s through it %.2f -> %.2f ps" \
          [$inst getName] $original $flavour [dict get $names $side] $slack $slack_after \
          $other $guard_before $guard_after]
        set slack $slack_after
        incr swaps
        break
      }
      $inst swapMaster [$::db findMaster $original]
    }
  }
  puts [format "eco2: %s %s at %.2f ps after swaps" [get_full_name $pin] [dict get $names $side] $slack]
  return [list $slack $swaps]
}

if {$phase eq "swap"} {
  # Setup first, with faster flavours, keeping hold through each cell; then hold,
  # with slower flavours, keeping setup through each cell
  set sides {max setup min hold}
  foreach {side target direction guard_side guard_margin} \
    [list max $setup_margin faster min $hold_margin min $hold_margin slower max $setup_margin] {
    set pins [endpoints_below $side $target]
    puts "eco2: [llength $pins] endpoints below the [dict get $sides $side] margin of $target ps"
    set kept 0
    foreach pin $pins {
      lassign [swap_path $pin $side $target [list flavours_farthest $direction] \
        [list slack_through $guard_side] $guard_margin $misses] slack swaps
      incr kept $swaps
    }
    puts "eco2: $kept cells swapped to a $direction flavour"
    eco2_report "after the [dict get $sides $side] swaps"
  }
  orfs_write_db $swapped
  exit
}

# Pins over a slew or capacitance limit, as report_check_types lists them
proc limit_pins {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -violators -digits 4
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
      lappend pins $name
    }
  }
  if {[llength $pins] < [limit_misses]} {
    utl::error FLW 966 "eco2: [limit_misses] slew and capacitance misses, [llength $pins] read from the report"
  }
  return $pins
}

# Input ports whose nets miss a slew or capacitance limit
# repair_design leaves the net of a port that case analysis holds (test_mode, in both
# modes), yet sign-off checks its slew. On the timing-driven placement of a7eb423,
# test_mode's wire reached the core reset gate _160352_/B at 320.13 ps against 320
# at the slow corner. Such a net gets a buffer beside its port, which drives every
# load of the net.
proc port_nets_over_limits {block} {
  set ports {}
  foreach name [limit_pins] {
    set slash [string last "/" $name]
    if {$slash < 0} {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    } else {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        utl::error FLW 967 "eco2: no instance for the pin $name over a limit"
      }
      set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    }
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [lsearch -exact $ports [$bterm getName]] < 0} {
        lappend ports [$bterm getName]
      }
    }
  }
  return $ports
}

# Buffers at the pins of the endpoints still short, and at ports over a limit
set still [endpoints_below min $hold_margin]
set port_nets [port_nets_over_limits $block]
set new_insts {}
if {[llength $still] > 0 || [llength $port_nets] > 0 || [limit_misses] > 0} {
  global_route -start_incremental
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach port $port_nets {
    set box [[$block findBTerm $port] getBBox]
    set net_name [[[$block findBTerm $port] getNet] getName]
    set buffer [insert_buffer -buffer_cell $::env(CLIC_ECO2_PORT_BUFFER) -net [get_nets $net_name] \
      -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
      -buffer_name eco2_port_$count -net_name eco2_port_net_$count]
    set name [[sta::sta_to_db_inst $buffer] getName]
    lappend new_insts $name
    incr count
    puts "eco2: buffer $name at input port $port ($::env(CLIC_ECO2_PORT_BUFFER))"
  }
  puts "eco2: slew and capacitance misses after the port buffers [limit_misses]"

  # Misses inside the block: a buffer at the centre of each net's loads that are
  # over a limit drives those loads. After the first round of run keep, sign-off's
  # extraction gave 20 loads of one 73-load net (net6924) 0.8 to 8.0 ps over the
  # slow corner's 320 ps slew limit, 57 ps at its BUFx10 driver and 327 ps at
  # loads 20 to 27 um away. repair_design stops there with RSZ-0074 on a net that
  # the router rebuilt (no tree from its global route).
  set far [dict create]
  foreach name [limit_pins] {
    set slash [string last "/" $name]
    if {$slash < 0} {
      continue
    }
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 968 "eco2: no instance for the pin $name over a limit"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [llength [$net getBTerms]] > 0} {
      continue
    }
    dict lappend far [$net getName] [list $name $iterm]
  }
  set count 0
  dict for {net_name iterms} $far {
    set dbu [$block getDbUnitsPerMicron]
    set sx 0
    set sy 0
    set pins {}
    foreach load $iterms {
      lassign $load pin_name iterm
      lassign [$iterm getAvgXY] ok x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      lappend pins [get_pins $pin_name]
    }
    set n [llength $iterms]
    set buffer [insert_buffer -buffer_cell $::env(CLIC_ECO2_PORT_BUFFER) -load_pins $pins \
      -location [list [expr {double($sx) / $n / $dbu}] [expr {double($sy) / $n / $dbu}]] \
      -buffer_name eco2_slew_$count -net_name eco2_slew_net_$count]
    set name [[sta::sta_to_db_inst $buffer] getName]
    lappend new_insts $name
    incr count
    puts "eco2: buffer $name for $n loads of $net_name over a limit"
  }
  puts "eco2: slew and capacitance misses after the load buffers [limit_misses]"

  set count 0
  foreach pin $still {
    set pin_name [get_full_name $pin]
    set slack [hold_slack $pin]
    set tries 0
    while {$slack < $hold_margin && $tries < 3} {
      set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm \
        [string range $pin_name [expr {[string last "/" $pin_name] + 1}] end]]
      if {$iterm eq "NULL"} {
        utl::error FLW 963 "eco2: no instance pin $pin_name for a buffer"
      }
      lassign [$iterm getAvgXY] ok x y
      set dbu [$block getDbUnitsPerMicron]
      # The names given are stems, to which insert_buffer appends a number
      set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name eco2_hold_$count -net_name eco2_hold_net_$count]
      set name [[sta::sta_to_db_inst $buffer] getName]
      lappend new_insts $name
      incr count
      incr tries
      set after [hold_slack $pin]
      puts [format "eco2: buffer %s at %s, hold %.2f -> %.2f ps, setup %.2f ps" $name $pin_name \
        $slack $after [endpoint_slack $pin max]]
      set slack $after
    }
  }

  # Legalize the new buffers around cells that stay where they are
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Every net of a new buffer loses its wires, and nothing else
set nets {}
foreach name $new_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets [$net getName]] < 0} {
      lappend nets [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
puts "eco2: [llength $new_insts] buffers added, [llength $nets] nets to reroute"
if {[llength $new_insts] > 0} {
  # Overflow left by the incremental router is for detailed routing to clear, as
  # in flow/eco.tcl
  global_route -end_incremental -allow_congestion
  eco2_report "before detailed routing (new nets estimated from their global routes)"
} else {
  # Nothing to route: the fill goes back now
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
set final_short [endpoints_below min 0]
if {[llength $final_short] > 0} {
  puts "eco2: [llength $final_short] endpoints still miss hold:"
  foreach pin $final_short {
    puts [format "eco2:   %s %.2f ps" [get_full_name $pin] [hold_slack $pin]]
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_placed.sdc
set out [open $::env(CLIC_ECO2_ROUTE) w]
puts $out [llength $nets]
close $out
