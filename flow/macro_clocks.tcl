# Macro clock pins onto the register tree
# Each pin taken off before the tree joins the leaf net, of the same root, whose
# buffer stands nearest to it, so that the macro sees the registers' latency.
proc clock_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
  }
}

set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves [list $inst $net [[clock_root $net] getName]]
  }
}

foreach entry $::clic_macro_clocks {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf buffer net root
    if {$root ne $root_name} {
      continue
    }
    lassign [[$buffer findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $root_name for $inst_name/$pin_name"
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its buffer" $inst_name $pin_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
