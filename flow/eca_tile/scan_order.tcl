# ============================================================================
# scan_order.tcl    Scan chain reorder by clock-tree leaf
# ============================================================================

# Flops of one chain, in shift order from the scan_in buffer
proc chain_flops {block chain} {
  set net [$block findNet scan_in_buffered_$chain]
  if {$net eq "NULL"} {
    error "scan_in_buffered_$chain not found"
  }
  set flops {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nearest-neighbour walk through one group, from a given point
proc walk_group {flops x y} {
  set order {}
  set left $flops
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach inst $left {
      lassign [inst_centre $inst] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best]
    lappend order $inst
    lassign [inst_centre $inst] x y
    set left [lreplace $left $best $best]
  }
  return $order
}

# A scan link between flops on different clock branches sees their whole
# skew as a hold miss, which took 3,975 hold buffers when the chains were
# ordered by position alone. Each chain keeps its flops, but visits them
# one clock leaf at a time: the leaves of the western half of the stripe
# upward and those of the eastern half downward, so that the chain still
# starts and ends at the bottom edge.
proc reorder_chains_by_leaf {block chains chain_file} {
  set file [open $chain_file w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [chain_flops $block $chain]
    if {[llength $flops] == 0} {
      error "chain $chain is empty"
    }

    # Leaf groups and their centres
    set groups {}
    set xs {}
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend groups $leaf $inst
      lappend xs [lindex [inst_centre $inst] 0]
    }
    set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    dict for {leaf members} $groups {
      set sx 0
      set sy 0
      foreach inst $members {
        lassign [inst_centre $inst] x y
        incr sx $x
        incr sy $y
      }
      set count [llength $members]
      set entry [list $leaf [expr {$sx / $count}] [expr {$sy / $count}]]
      if {[lindex $entry 1] < $middle} {
        lappend west $entry
      } else {
        lappend east $entry
      }
    }
    set leaf_order [concat \
      [lsort -integer -increasing -index 2 $west] \
      [lsort -integer -decreasing -index 2 $east]]

    # New order
    set first [lindex $flops 0]
    lassign [inst_centre $first] x y
    set order {}
    foreach entry $leaf_order {
      set walked [walk_group [dict get $groups [lindex $entry 0]] $x $y]
      lappend order {*}$walked
      lassign [inst_centre [lindex $walked end]] x y
    }

    # Relink
    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    set previous [$block findNet scan_in_buffered_$chain]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_buffer ""
    foreach iterm [[$out_port getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_buffer [$iterm getInst]
      }
    }
    if {$out_buffer eq ""} {
      error "scan_out\[$chain\] has no port buffer"
    }
    set out_input [$out_buffer findITerm A]
    $out_input disconnect
    $out_input connect $previous

    set names [lmap inst $order {$inst getName}]
    puts $file [format "%d %d %s %s" $chain [llength $names] [lindex $names 0] [lindex $names end]]
    puts [format "chain %d: %d flops in %d clock leaves, %s to %s" \
      $chain [llength $names] [llength $leaf_order] [lindex $names 0] [lindex $names end]]
  }
  close $file
}
