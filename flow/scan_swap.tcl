# Clock gates and scan flops, after the floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Clock gates whose enable synthesis folded to a tie
# OpenSTA passes no clock through an ICG with its enable held at 1, which would leave
# its registers unclocked, so such a gate gives way to the clock it was fed.
proc tie_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
      return [[[$other getInst] getMaster] getName]
    }
  }
  return ""
}
set bypassed 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set tie [tie_of [$inst findITerm ENA]]
  if {[string match TIELO* $tie]} {
    utl::error FLW 903 "clock gate [$inst getName] has its enable tied low"
  }
  if {![string match TIEHI* $tie]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $clock
    }
  }
  foreach bterm [$gated getBTerms] {
    $bterm disconnect
    $bterm connect $clock
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gated
  incr bypassed
}
puts "clock gates: $bypassed with a tied enable bypassed"

# Scan flops: DFFHQN to SDFH of the same drive
# ASAP7's scan_replace crashes, and the two masters differ in pins, so each flop is
# rebuilt under its own name with D, CLK and QN moved across.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFH${drive}_$flavour]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "no SDFH${drive}_$flavour for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  utl::error FLW 902 "$left flops have no scan twin"
}
puts "scan swap: $swapped flops now SDFH"
