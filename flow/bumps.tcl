# Bump feed points for signoff/clic.toml's [power] sources, from a database's M9 straps
# Each rail has a bump every 50 um, the two rails offset by half a pitch. A bump
# feeds the M9 straps of its net under a 16 um pad, at points 2 um apart.

read_db $::env(CLIC_BUMP_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set pitch 50.0
set pad 16.0
set step 2.0
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
set out [open $::env(CLIC_BUMP_OUT) w]

foreach net {VDD VSS} offset {12.5 37.5} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {[$wire xMin] / $dbu}] [expr {[$wire xMax] / $dbu}] \
          [expr {[$wire yMin] / $dbu}] [expr {[$wire yMax] / $dbu}]]
      }
    }
  }
  if {![llength $straps]} {
    error "no M9 strap on $net"
  }
  set bumps {}
  for {set bx $offset} {$bx < $width} {set bx [expr {$bx + $pitch}]} {
    for {set by $offset} {$by < $height} {set by [expr {$by + $pitch}]} {
      set points {}
      foreach strap $straps {
        lassign $strap lx ux ly uy
        set x [expr {($lx + $ux) / 2.0}]
        if {abs($x - $bx) > $pad / 2.0} {
          continue
        }
        for {set y [expr {$by - $pad / 2.0 + $step / 2.0}]} {$y < $by + $pad / 2.0} {set y [expr {$y + $step}]} {
          if {$y > $ly && $y < $uy} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
          }
        }
      }
      if {![llength $points]} {
        error [format "the $net bump at %.1f %.1f reaches no strap" $bx $by]
      }
      lappend bumps "  [join $points {, }],"
    }
  }
  puts $out "sources.$net = \["
  puts $out [join $bumps "\n"]
  puts $out "\]"
}
close $out
