# Detailed routing of the ECO's database, then fill. Writes 6_1_fill.odb and .sdc.
#
# Every signal net is routed again from its global route guide: the ECO's nets
# from the incremental global route, the others from the routed run's. Routing
# only the ECO's unrouted nets among the old wires stopped with DRT-1231 (a pin
# without an access point) on scan inputs next to new buffers, about 20 minutes
# into each attempt and on another pin each time (run keep's first round, three
# attempts). A full route walks the same tiles as the incremental one, so it
# costs about the same. Should the router still stop with DRT-1231, the make
# rule lists the pin in CLIC_ECO_UNROUTE and routes again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_placed.odb 6_eco_placed.sdc
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/fastroute.tcl

# Nets of the pins that stopped an earlier attempt
set unrouted 0
if {[info exists ::env(CLIC_ECO_UNROUTE)] && [file exists $::env(CLIC_ECO_UNROUTE)]} {
  set listing [open $::env(CLIC_ECO_UNROUTE)]
  foreach pin [split [read $listing] "\n"] {
    set pin [string trim $pin]
    if {$pin eq ""} {
      continue
    }
    # The router prints the database's names, whose brackets may be escaped
    set slash [string last "/" $pin]
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {"\\" ""} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 953 "eco_route: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  close $listing
}
puts "eco_route: $unrouted more nets unrouted for pins without access"

# Every signal net loses its wires and keeps its guides
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [concat [$net getITerms] [$net getBTerms]]] > 1} {
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 955 "eco_route: net [$net getName] has no global route guide"
    }
    incr guided
  }
}
puts "eco_route: $guided signal nets to route from their guides"

set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
