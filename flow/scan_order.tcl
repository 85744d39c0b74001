# Scan chains in clock leaf order
# The chains were stitched by location before the leaf groups existed, so neighbours
# in a chain often sit on different leaf drivers, and every such shift path gets hold
# buffers for the tree's skew. Here each chain keeps its flops and ports, but the
# flops of one leaf net are stitched in a row, and only the hops between groups cross
# leaves. Groups go in nearest neighbour order, improved by 2-opt, from the chain's
# input buffer to its output buffer.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_chains 8
set core_chains 7
set sync_first_stage $::env(CLIC_SYNC_FIRST_STAGE)

proc point_of {object} {
  if {[$object getObjectType] eq "dbBTerm"} {
    set box [$object getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  lassign [$object getAvgXY] ok x y
  return [list $x $y]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc scan_inputs_on {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
      lappend found $iterm
    }
  }
  return $found
}

# Buffers that placement's repair put on a chain net
# The timing-driven placer buffers a QN net that also feeds logic, and the next SI may
# then hang behind the buffer. The tracer follows such buffers, and the stitch below
# joins each SI to its flop's QN net itself, so that a buffer left without loads goes.
set ::scan_buffers {}
proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Scan inputs and the way on to scan_out behind a net and its buffers
# Returns the SI pins found and the tail: the port or the input of the buffer that
# drives it, or "" if neither lies behind the net.
proc reach {net port} {
  set scan_inputs {}
  set tail ""
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets here]
    lappend scan_inputs {*}[scan_inputs_on $here]
    foreach bterm [$here getBTerms] {
      if {[$bterm getName] eq $port} {
        set tail $bterm
      }
    }
    foreach iterm [$here getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      if {$port in [lmap bterm [$out getBTerms] {$bterm getName}]} {
        set tail $iterm
      } else {
        dict set ::scan_buffers [$inst getName] 1
        lappend nets $out
      }
    }
  }
  return [list $scan_inputs $tail]
}

# One chain from scan_in through SI and QN to scan_out
# Returns the net before the first SI, the flops in order and the pin or port that
# leads on to scan_out. Between a flop and the next, and at both ends, only buffers
# may stand.
proc trace_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {![llength [scan_inputs_on $net]] && [llength [$net getITerms]] == 1} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[is_buffer $buffer]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  set head $net
  set port "scan_out\[$index\]"
  set flops {}
  set seen {}
  while 1 {
    lassign [reach $net $port] loads tail
    if {[llength $loads] > 1} {
      utl::error FLW 941 "chain $index splits at [$net getName] into [llength $loads] scan inputs"
    }
    if {[llength $loads] == 1} {
      set inst [[lindex $loads 0] getInst]
      if {[dict exists $seen [$inst getName]]} {
        utl::error FLW 942 "chain $index reaches [$inst getName] a second time"
      }
      dict set seen [$inst getName] 1
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 943 "chain $index stops at [$inst getName], whose QN is unconnected"
      }
      continue
    }
    if {$tail ne ""} {
      return [list $head $flops $tail]
    }
    utl::error FLW 944 "chain $index breaks after [llength $flops] flops at [$net getName]"
  }
}

# Buffers without loads, after the stitch, and the nets they drove
proc remove_idle_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach name [dict keys $::scan_buffers] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      dict unset ::scan_buffers $name
      incr removed
      set again 1
    }
  }
  return $removed
}

# Path through points from start to end
# Points are lists that begin with x and y. Nearest neighbour first, then 2-opt with
# both ends held.
proc shortest_path {points start end} {
  set left $points
  set route [list $start]
  set here $start
  while {[llength $left]} {
    set best 0
    set best_distance [distance $here [lindex $left 0]]
    for {set index 1} {$index < [llength $left]} {incr index} {
      set length [distance $here [lindex $left $index]]
      if {$length < $best_distance} {
        set best $index
        set best_distance $length
      }
    }
    set here [lindex $left $best]
    lappend route $here
    set left [lreplace $left $best $best]
  }
  lappend route $end

  set last [expr {[llength $route] - 2}]
  for {set pass 0} {$pass < 100} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set before [lindex $route [expr {$i - 1}]]
        set after [lindex $route [expr {$j + 1}]]
        set first [lindex $route $i]
        set second [lindex $route $j]
        if {[distance $before $second] + [distance $first $after] <
            [distance $before $first] + [distance $second $after]} {
          set route [lreplace $route $i $j {*}[lreverse [lrange $route $i $j]]]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lrange $route 1 end-1]
}

proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}

# Scan wire from the head's driver through every QN to SI hop to the tail
proc chain_length {head flops tail} {
  set driver [$head getFirstOutput]
  set here [point_of [expr {$driver eq "NULL" ? [lindex [$head getBTerms] 0] : $driver}]]
  set length 0
  foreach inst $flops {
    set length [expr {$length + [distance $here [point_of [$inst findITerm SI]]]}]
    set here [point_of [$inst findITerm QN]]
  }
  return [expr {$length + [distance $here [point_of $tail]]}]
}

proc leaf_changes {flops} {
  set changes 0
  for {set index 1} {$index < [llength $flops]} {incr index} {
    if {[leaf_of [lindex $flops $index]] ne [leaf_of [lindex $flops [expr {$index - 1}]]]} {
      incr changes
    }
  }
  return $changes
}

# New order of every chain
set orders {}
set totals {0 0 0 0}
for {set index 0} {$index < $scan_chains} {incr index} {
  lassign [trace_chain $block $index] head flops tail
  set driver [$head getFirstOutput]
  set start [point_of [expr {$driver eq "NULL" ? [lindex [$head getBTerms] 0] : $driver}]]
  set end [point_of $tail]

  set groups {}
  foreach inst $flops {
    dict lappend groups [leaf_of $inst] [concat [point_of [$inst findITerm SI]] [list $inst]]
  }
  set centres {}
  dict for {leaf members} $groups {
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 0]
      incr y [lindex $member 1]
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $leaf]
  }

  set order {}
  set here $start
  set centres [shortest_path $centres $start $end]
  for {set position 0} {$position < [llength $centres]} {incr position} {
    set next [expr {$position + 1 < [llength $centres] ? [lindex $centres [expr {$position + 1}]] : $end}]
    foreach member [shortest_path [dict get $groups [lindex $centres $position 2]] $here $next] {
      lappend order [lindex $member 2]
      set here $member
    }
  }

  # No chain ends on a synchronizer's first stage
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    if {![string match *${sync_first_stage}* [[lindex $order $position] getName]]} {
      break
    }
  }
  if {$position < 0} {
    utl::error FLW 945 "chain $index holds only synchronizer first stages"
  }
  set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]

  if {[llength $order] != [llength $flops]} {
    utl::error FLW 946 "chain $index: [llength $order] flops ordered of [llength $flops]"
  }
  set before [chain_length $head $flops $tail]
  set changes_before [leaf_changes $flops]
  lappend orders [list $index $head $order $tail $before $changes_before [dict size $groups]]
}

# Stitch
# SDFH has only QN, so every hop still inverts and a chain of odd length inverts as a
# whole, as the chains from placement did.
set report [open $::env(REPORTS_DIR)/scan_order.txt w]
set on_chains {}
foreach entry $orders {
  lassign $entry index head order tail before changes_before leaf_count
  set net $head
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    dict set on_chains [$inst getName] 1
  }
  $tail disconnect
  $tail connect $net

  lassign [trace_chain $block $index] traced_head traced traced_tail
  if {[lmap inst $traced {$inst getName}] ne [lmap inst $order {$inst getName}]} {
    utl::error FLW 947 "chain $index does not trace in the order it was stitched"
  }
  set after [chain_length $head $order $tail]
  set changes_after [leaf_changes $order]
  set domain [expr {$index < $core_chains ? "clk" : "ring_clk"}]
  puts $report "chain $index $domain [llength $order] [[lindex $order end] getName]"
  puts [format "scan order: chain %d on %s, %d flops on %d leaf nets, %d to %d hops between leaves, %.0f to %.0f um of scan wire" \
    $index $domain [llength $order] $leaf_count $changes_before $changes_after \
    [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
  lset totals 0 [expr {[lindex $totals 0] + $changes_before}]
  lset totals 1 [expr {[lindex $totals 1] + $changes_after}]
  lset totals 2 [expr {[lindex $totals 2] + $before}]
  lset totals 3 [expr {[lindex $totals 3] + $after}]
}
set removed [remove_idle_buffers $block]
puts "scan order: $removed buffers left without loads by the stitch removed"
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $on_chains [$inst getName]]} {
    puts $report "off [$inst getName]"
  }
}
close $report
lassign $totals changes_before changes_after before after
puts [format "scan order: %d to %d hops between leaves, %.0f to %.0f um of scan wire (pin to pin, Manhattan)" \
  $changes_before $changes_after [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
