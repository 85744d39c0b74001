# Die and core outline from the synthesized netlist

# Constraints as committed; synthesis only took the clock period from them
read_sdc $::env(CLIC_SDC)

# The floorplan's timing repair resizes too, and ORFS sets no cell list for it
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu2 [expr {pow([$block getDbUnitsPerMicron], 2)}]

# Cell and macro area
# Flops are counted at their scan twin's area, since the swap follows the floorplan.
set cell_area 0.0
set macro_area 0.0
set macro_widths 0.0
set grid_width 0.0
set anchors 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu2}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] in {fakeram_256x128 fakeram7_2048x39}} {
      set macro_widths [expr {$macro_widths + [$master getWidth] / double([$block getDbUnitsPerMicron])}]
    }
    if {[$master getName] eq "fakeram7_2048x39"} {
      incr anchors
    } elseif {[$master getName] eq "fakeram_256x128"} {
      set grid_width [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
    }
    continue
  }
  if {[regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFH${drive}_$flavour]
    set area [expr {[$twin getWidth] * [$twin getHeight] / $dbu2}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Core 53% full, die 1.6 times as tall as wide
set utilization $::env(CLIC_UTILIZATION)
set aspect $::env(CLIC_ASPECT)
set margin $::env(CLIC_CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {(-2.0 * $margin * ($aspect - 1.0) + sqrt(pow(2.0 * $margin * ($aspect - 1.0), 2) + 4.0 * $aspect * $core_area)) / (2.0 * $aspect)}]

# The north band must leave each channel 15 um of rows inside the halos, above the
# 14 um below which rows are cut.
# The grid store stacks two of its three SRAMs, so its column counts once.
set channels [expr {1 + ($anchors + 1) / 2}]
set least_width [expr {$macro_widths - $grid_width + $channels * (15.0 + 2 * $::env(MACRO_ROWS_HALO_X))}]
if {$width < $least_width} {
  puts [format "outline: widened from %.2f to %.2f um for the macro channels" $width $least_width]
  set width $least_width
}
set height [expr {$aspect * ($width + 2 * $margin) - 2 * $margin}]

# Snap to the site and a whole number of row pairs
set site_width 0.054
set row_pair 0.54
set width [expr {round($width / $site_width) * $site_width}]
set height [expr {round($height / $row_pair) * $row_pair}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f%% full), die %.2f x %.2f um, aspect %.4f" \
  $cell_area $macro_area $width $height [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] \
  $die_width $die_height [expr {$die_height / $die_width}]]
