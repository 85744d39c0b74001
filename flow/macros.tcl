# Macro placement: SRAMs upright in the north band, the delay line in the south band

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set min_row 14.5

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Pins sit on M4 tracks when the origin is a whole number of M4 pitches.
proc put_macro {inst x y orientation} {
  set pitch 0.048
  set x [expr {ceil($x / $pitch - 1e-6) * $pitch}]
  set y [expr {floor($y / $pitch) * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "macro %s %s at %.3f %.3f" [[$inst getMaster] getName] $orientation $x $y]
  return [expr {[[$inst getBBox] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set grid [macros_of $block fakeram_256x128]
set anchors [macros_of $block fakeram7_2048x39]
set delay [macros_of $block fakeregfile_64x64]
if {[llength $grid] != 3 || [llength $anchors] < 2 || [llength $anchors] > 4 || [llength $delay] != 1} {
  utl::error FLW 910 "expected 3 grid SRAMs, 2 to 4 anchor SRAMs and 1 delay line, found [llength $grid], [llength $anchors], [llength $delay]"
}

# Channel width
# The grid pair and each anchor pair face across a channel. An odd anchor faces
# the free columns to its east.
lassign [macro_size [lindex $grid 0]] grid_width grid_height
lassign [macro_size [lindex $anchors 0]] anchor_width anchor_height
set channels [expr {1 + ([llength $anchors] + 1) / 2}]
set used [expr {2 * $grid_width + [llength $anchors] * $anchor_width}]
set channel [expr {min(40.0, ($core_ux - $core_lx - $used) / $channels - 0.1)}]
if {$channel - 2 * $halo_x < $min_row} {
  utl::error FLW 911 [format "channels of %.2f um leave rows under %.0f um; the core is too narrow" $channel $min_row]
}

# North band, west: G0 over G1 facing G2
# G1 stands a halo below G0. Abutted, G0's lowest pin lay 48 nm above G1's blockage
# and left an M4 spacing fault that routing could not clear.
set grid_gap $halo_y
set x $core_lx
lassign $grid g0 g1 g2
put_macro $g0 $x [expr {$core_uy - $grid_height}] MY
set x [expr {[put_macro $g1 $x [expr {$core_uy - 2 * $grid_height - $grid_gap}] MY] + $channel}]
set x [put_macro $g2 $x [expr {$core_uy - $grid_height}] R0]

# North band, east: anchor pairs back to back with the grid store
set index 0
foreach anchor $anchors {
  if {$index % 2 == 0} {
    set x [expr {[put_macro $anchor $x [expr {$core_uy - $anchor_height}] MY] + $channel}]
  } else {
    set x [put_macro $anchor $x [expr {$core_uy - $anchor_height}] R0]
  }
  incr index
}

# South band: delay line between the lanes, clear of the pins
proc pin_x {block pattern side} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        lappend found [[$bpin getBBox] xMin]
      }
    }
  }
  if {![llength $found]} {
    utl::error FLW 912 "no placed pin matches $pattern"
  }
  return [expr {[tcl::mathfunc::$side {*}$found] / double([$block getDbUnitsPerMicron])}]
}
set lanes_meet [expr {([pin_x $block cx0_* max] + [pin_x $block rx1_* min]) / 2.0}]
set band_top [expr {$core_uy - max(2 * $grid_height + $grid_gap, $anchor_height) - $halo_y}]
set delay [lindex $delay 0]
lassign [macro_size $delay] delay_width delay_height
set delay_x [expr {$lanes_meet - $delay_width / 2.0}]
set delay_y [expr {$core_ly + ($band_top - $core_ly) / 3.0}]
put_macro $delay $delay_x $delay_y R0

# South band density if it held every cell
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set band_area [expr {($band_top - $core_ly) * ($core_ux - $core_lx) - $delay_width * $delay_height}]
puts [format "north band %.2f um tall, channels %.2f um, south band %.2f um tall, %.0f%% full with every cell in it" \
  [expr {$core_uy - $band_top}] $channel [expr {$band_top - $core_ly}] [expr {100.0 * $cell_area / $band_area}]]
