# Floorplan and scan targets on the placed database, against the flow's settings

set placed $::env(CLIC_CHECK_ODB)
# The closing ECO's run has no floorplan of its own: it names the routed run's
if {[info exists ::env(CLIC_CHECK_FLOORPLAN)]} {
  set floorplan $::env(CLIC_CHECK_FLOORPLAN)
} else {
  set floorplan [file join [file dirname $placed] 2_1_floorplan.odb]
}
foreach path [list $placed $floorplan] {
  if {![file exists $path]} {
    puts "CHECK FLOORPLAN FAIL: missing $path"
    exit 1
  }
}
set utilization_target $::env(CLIC_UTILIZATION)
set utilization_tolerance 0.015
set aspect_target $::env(CLIC_ASPECT)
set aspect_tolerance 0.01
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set min_row 14.0
set core_chains 7
set findings {}

proc finding {text} {
  lappend ::findings $text
  puts "  FAIL $text"
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc area_of {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Starting utilization, on the floorplan's netlist with its scan flops
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan
set block [[$start getChip] getBlock]
if {[$block getDbUnitsPerMicron] != 1000} {
  puts "CHECK FLOORPLAN FAIL: expected 1000 database units a micron"
  exit 1
}
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [area_of $master]}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set cells [expr {$cells + [area_of $master]}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cells + $macros) / $core_area}]
puts [format "starting utilization %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2), target %.0f%% within %.1f points" \
  [expr {100 * $utilization}] $cells $macros $core_area [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  finding "starting utilization [format %.2f [expr {100 * $utilization}]]% is off the target"
}
odb::dbDatabase_destroy $start

read_db $placed
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_height / $die_width}]
puts [format "die %.2f x %.2f um, aspect %.4f, target %.2f within %.2f" $die_width $die_height $aspect $aspect_target $aspect_tolerance]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  finding [format "die aspect %.4f is off the target" $aspect]
}

# Macros: upright, and rows kept out of their halos
set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
    if {[$inst getOrient] ni {R0 MY}} {
      finding "macro [$inst getName] is [$inst getOrient], not N or MY"
    }
  }
}
puts "macros: [llength $macro_insts]"
foreach inst $macro_insts {
  lassign [$inst getLocation] x y
  puts [format "  %-56s %-18s at (%.3f, %.3f) %s" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y] [$inst getOrient]]
}
if {[llength $macro_insts] < 6} {
  finding "only [llength $macro_insts] macros"
}
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box dx]] < $min_row} {
    finding "row [$row getName] is [format %.2f [microns [$box dx]]] um long"
  }
  foreach inst $macro_insts {
    set keep [$inst getBBox]
    set lx [expr {[$keep xMin] - round($halo_x * $dbu)}]
    set ly [expr {[$keep yMin] - round($halo_y * $dbu)}]
    set ux [expr {[$keep xMax] + round($halo_x * $dbu)}]
    set uy [expr {[$keep yMax] + round($halo_y * $dbu)}]
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      finding "row [$row getName] enters the keep-out of [$inst getName]"
    }
  }
}

# South band density, below the lowest SRAM and its halo
set band_top [$core yMax]
foreach inst $macro_insts {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    set band_top [expr {min($band_top, [[$inst getBBox] yMin] - round($halo_y * $dbu))}]
  }
}
set band_cells 0.0
set band_blocked 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if {$y >= $band_top} {
    continue
  }
  if {[$master isBlock]} {
    set band_blocked [expr {$band_blocked + [area_of $master]}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set band_cells [expr {$band_cells + [area_of $master]}]
  }
}
set band_area [expr {[microns [$core dx]] * [microns [expr {$band_top - [$core yMin]}]] - $band_blocked}]
set band_density [expr {$band_cells / $band_area}]
puts [format "south band: %.1f um tall, %.1f%% full at placement" [microns [expr {$band_top - [$core yMin]}]] [expr {100 * $band_density}]]
if {$band_density > 0.62} {
  finding [format "south band is %.1f%% full, over about 60%%" [expr {100 * $band_density}]]
}

# Rows reach each macro's pin edge, so its port registers and hold buffers sit beside it
set reach [expr {round(($halo_x + 1.0) * $dbu)}]
foreach inst $macro_insts {
  set keep [$inst getBBox]
  set served 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [$keep yMin] || [$box yMin] >= [$keep yMax]} {
      continue
    }
    if {[$inst getOrient] eq "MY"} {
      set gap [expr {[$box xMin] - [$keep xMax]}]
    } else {
      set gap [expr {[$keep xMin] - [$box xMax]}]
    }
    if {$gap >= 0 && $gap <= $reach} {
      set served 1
      break
    }
  }
  if {!$served} {
    finding "no row reaches the pin edge of [$inst getName]"
  }
}

# Pins: streams on the south edge west to east, LSB first; the rest on the north edge
set south_groups {xch rx0 cx0 rx1 cx1}
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    finding "pin $name is not placed"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side other
  }
  set group [lindex [split $name _] 0]
  if {$group in $south_groups} {
    if {$side ne "south"} {
      finding "stream pin $name is on the $side edge"
    }
    lappend pins [list $x $name $group]
  } elseif {$side ne "north"} {
    finding "pin $name is on the $side edge"
  }
}
set order {}
set last_bit {}
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin x name group
  if {[lindex $order end] ne $group} {
    if {$group in $order} {
      finding "stream group $group is split along the south edge"
    }
    lappend order $group
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    if {[dict exists $last_bit $bus] && $bit <= [dict get $last_bit $bus]} {
      finding "$name lies east of a higher bit of $bus"
    }
    dict set last_bit $bus $bit
  }
}
puts "south edge: [llength $pins] stream pins in the order $order"
if {$order ne $south_groups} {
  finding "south edge order is $order, not $south_groups"
}

# Routing layers for signals
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  set layer [$tech findLayer $::env($setting)]
  if {$layer eq "NULL" || [$layer getRoutingLevel] < 1 || [$layer getRoutingLevel] > $top_signal} {
    finding "$setting is $::env($setting), outside M1 to M7"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        finding "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
puts "signal layers: $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# Scan chains: trace each from scan_in to scan_out and name its clock
proc driver_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|INV)} $master] && [$iterm isInputSignal]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $loads
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

set on_chain {}
set sync_first_stage $::env(CLIC_SYNC_FIRST_STAGE)
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set want [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {![llength $loads] && [reaches_port $net "scan_out\[$chain\]"]} {
      break
    }
    if {[llength $loads] != 1} {
      finding "chain $chain forks or breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}] ([llength $loads] scan loads)"
      break
    }
    set last [lindex $loads 0]
    if {[dict exists $on_chain [$last getName]]} {
      finding "chain $chain loops at [$last getName]"
      break
    }
    dict set on_chain [$last getName] $chain
    dict set clocks [driver_port [[$last findITerm CLK] getNet]] 1
    if {[driver_port [[$last findITerm SE] getNet]] ne "scan_en"} {
      finding "[$last getName] has its scan enable off scan_en"
    }
    incr length
    set net [[$last findITerm QN] getNet]
  }
  set clocks [dict keys $clocks]
  puts "chain $chain: $length flops on $clocks"
  if {!$length} {
    finding "chain $chain is empty or unstitched"
  } elseif {$clocks ne [list $want]} {
    finding "chain $chain runs on $clocks, not $want alone"
  }
  if {$last ne "" && [string match *${sync_first_stage}* [$last getName]]} {
    finding "chain $chain ends on the synchronizer stage [$last getName]"
  }
}
set off 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
    set reset_stage 0
    foreach sync $::env(CLIC_RESET_SYNCS) {
      if {[string match ${sync}.${sync_first_stage}* [$inst getName]]} {
        set reset_stage 1
      }
    }
    if {!$reset_stage} {
      finding "[$inst getName] is on no chain"
    }
    incr off
  } elseif {[string match DFF* $master]} {
    finding "[$inst getName] is a $master, not a scan flop"
  } elseif {[string match ICG* $master] && [driver_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    finding "clock gate [$inst getName] has its test enable off scan_en"
  }
}
puts "scan: [dict size $on_chain] flops on chains, $off reset synchronizer stages off them"
if {$off != [llength $::env(CLIC_RESET_SYNCS)]} {
  finding "$off scan flops off the chains, expected the [llength $::env(CLIC_RESET_SYNCS)] reset synchronizer first stages"
}

if {[llength $findings]} {
  puts "CHECK FLOORPLAN FAIL: [llength $findings] findings"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
