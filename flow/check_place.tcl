# Placed design: constraints, macros and supplies; any finding fails the flow
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source $::env(CLIC_FLOW_DIR)/layer_rc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints that match nothing
utl::redirectStringBegin
read_sdc $::env(CLIC_SDC)
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "sdc: $line"
  }
}

# Unconstrained endpoints and other setup gaps
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}

# Macros: inside the core, on the grid, upright, fixed and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is [$inst getOrient], not N or MY"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  lassign [$inst getLocation] x y
  set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend failures "no macro found"
}

# Supplies: every supply pin on its net, the grid whole, each macro's pins reached by vias
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on $want"
      }
    }
  }
}
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set whole [check_power_grid -net $net -floorplanning]
  set messages [utl::redirectStringEnd]
  if {!$whole} {
    lappend failures "supply: $net grid is not whole: [string range $messages 0 400]"
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] && [$wire getTechLayer] eq "NULL"} {
          set layer [[$wire getBlockVia] getBottomLayer]
        } elseif {[$wire isVia]} {
          set layer [[$wire getTechVia] getBottomLayer]
        } else {
          continue
        }
        if {[$layer getName] eq "M4" && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {!$vias} {
      lappend failures "supply: no via reaches the $net pins of [$inst getName]"
    }
  }
}

# Netlist for the cell-list check
write_verilog $::env(RESULTS_DIR)/3_9_place.v

# Listed misses
# A finding that matches a pattern of flow/place_misses.txt is an open item of
# signoff/pending: it is printed, and it fails the check again once it stops
# matching or once more of its kind appear than the list allows.
set listed {}
set misses_file [file join $::env(CLIC_FLOW_DIR) place_misses.txt]
if {[file exists $misses_file]} {
  set stream [open $misses_file]
  foreach line [split [read $stream] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    lassign [split $line "\t"] most pattern
    lappend listed [list $most $pattern]
  }
  close $stream
}

set open_findings {}
set counts [dict create]
foreach failure $failures {
  set matched ""
  foreach entry $listed {
    lassign $entry most pattern
    if {[string match $pattern $failure]} {
      set matched $pattern
      dict incr counts $pattern
      break
    }
  }
  if {$matched eq ""} {
    puts "FAIL $failure"
    lappend open_findings $failure
  } else {
    puts "MISS $failure"
  }
}
foreach entry $listed {
  lassign $entry most pattern
  set seen [expr {[dict exists $counts $pattern] ? [dict get $counts $pattern] : 0}]
  if {$seen > $most} {
    puts "FAIL listed miss '$pattern' seen $seen times, at most $most allowed"
    lappend open_findings $pattern
  }
  if {$seen == 0} {
    puts "FAIL listed miss '$pattern' no longer occurs: remove it"
    lappend open_findings $pattern
  }
}
puts "placement check: [llength $macros] macros, [llength $failures] findings, [llength $open_findings] not listed"
if {[llength $open_findings]} {
  exit 1
}
