# ============================================================================
# stitch.tcl    Array scan chains through the tiles and spine
# ============================================================================

source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/eca_array/common.tcl

read_db $::env(ARRAY_OUT)/place.odb
read_array_libraries SS
read_sdc $::env(ARRAY_SDC)

set_layer_parasitics
set_cell_choice
set_wire_rc -clock -layer M5

set db     [ord::get_db]
set block  [ord::get_db_block]
set chains 8

# ----------------------------------------------------------------------------
# Tile segments
# ----------------------------------------------------------------------------

# The RTL links chain j of the tiles of one row from scan_in[4r+j] to
# scan_out[4r+j]. Each chain is traced from its input port buffer through
# the tiles to the output port buffer.
proc port_buffer {port direction} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {($direction eq "in" && [$iterm isInputSignal]) ||
        ($direction eq "out" && [$iterm isOutputSignal])} {
      return [$iterm getInst]
    }
  }
  error "$port has no port buffer"
}

proc tile_sink {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "eca_tile" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

set chain_tiles {}
set chain_bits  {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[[port_buffer "scan_in\[$chain\]" in] findITerm Y] getNet]
  set tiles {}
  set bit ""
  while {[set sink [tile_sink $net]] ne ""} {
    if {![regexp {^scan_in\[(\d+)\]$} [[$sink getMTerm] getName] -> pin_bit]} {
      error "chain $chain reaches [[$sink getInst] getName]/[[$sink getMTerm] getName]"
    }
    if {$bit ne "" && $pin_bit != $bit} {
      error "chain $chain changes tile chain at [[$sink getInst] getName]"
    }
    set bit $pin_bit
    set tile [$sink getInst]
    lappend tiles $tile
    set net [[$tile findITerm "scan_out\[$bit\]"] getNet]
  }
  if {[llength $tiles] == 0} {
    error "scan_in\[$chain\] reaches no tile"
  }
  if {[[[port_buffer "scan_out\[$chain\]" out] findITerm A] getNet] ne $net} {
    error "chain $chain does not end at scan_out\[$chain\]"
  }
  lappend chain_tiles $tiles
  lappend chain_bits $bit
}

# ----------------------------------------------------------------------------
# Spine flops
# ----------------------------------------------------------------------------

# The spine's flops are cut into eight stripes of equal count by height, and
# each chain takes the stripe of the same rank as its scan_out pin on the
# east edge. A chain enters its stripe from the last tile of its row, runs
# west along the half of the stripe nearer that tile and comes back east
# along the other half to its scan_out pin.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFHx* [[$inst getMaster] getName]]} continue
  lappend flops [list $inst {*}[centre $inst]]
}
set flops [lsort -integer -decreasing -index 2 $flops]
set total [llength $flops]

set ranked {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  lappend ranked [list $chain [$pin_box yMin]]
}
set ranked [lsort -integer -decreasing -index 1 $ranked]

set chain_flops [lrepeat $chains {}]
for {set rank 0} {$rank < $chains} {incr rank} {
  set chain  [lindex $ranked $rank 0]
  set stripe [lrange $flops [expr {$rank * $total / $chains}] [expr {($rank + 1) * $total / $chains - 1}]]
  set middle [expr {[llength $stripe] / 2}]
  set upper  [lrange $stripe 0 [expr {$middle - 1}]]
  set lower  [lrange $stripe $middle end]

  set entry_y [lindex [centre [lindex $chain_tiles $chain end]] 1]
  if {$entry_y > [lindex $stripe 0 2]} {
    set near $upper
    set far  $lower
  } else {
    set near $lower
    set far  $upper
  }
  set order [concat \
    [lsort -integer -decreasing -index 1 $near] \
    [lsort -integer -increasing -index 1 $far]]
  lset chain_flops $chain [lmap flop $order { lindex $flop 0 }]
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# The flops join the net behind the scan_en port buffer, which already feeds
# the tiles and the clock-gate test enables. repair_design builds the tree.
set scan_en_net [[[port_buffer scan_en in] findITerm Y] getNet]

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------

# The last flop of a tile chain is clocked through the tile's own tree, after
# the clock at the tile pin, while the next tile's first flop and the spine's
# flops take the clock at other points of the top tree. Every link that
# leaves a tile therefore passes a latch that is open while the clock is low,
# clocked from the net on the launching tile's clk pin. It closes before the
# tile's last flop launches and holds the old bit until the falling edge, so
# the receiving flop may take its edge anywhere in that half period. The
# latch is placed on the spine side of the tile's scan_out pin.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set latch_height [$latch_master getHeight]

proc add_lockup {name tile bit sink_iterm} {
  global block latch_master latch_height
  set source [$tile findITerm "scan_out\[$bit\]"]
  set latch [odb::dbInst_create $block $latch_master $name]
  [$latch findITerm D] connect [$source getNet]
  [$latch findITerm CLK] connect [[$tile findITerm clk] getNet]
  foreach term {VDD VSS} {
    [$latch findITerm $term] connect [$block findNet $term]
  }
  set output [odb::dbNet_create $block ${name}_out]
  [$latch findITerm Q] connect $output
  if {$sink_iterm ne ""} {
    $sink_iterm disconnect
    $sink_iterm connect $output
  }

  set pin_box [$source getBBox]
  set x [$pin_box xMin]
  if {[[$tile getBBox] yMin] >= [$pin_box yMin]} {
    set y [expr {[$pin_box yMin] - 2 * $latch_height}]
  } else {
    set y [expr {[$pin_box yMax] + $latch_height}]
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set chain_file [open $::env(ARRAY_OUT)/scan_chains.txt w]
set latches 0

for {set chain 0} {$chain < $chains} {incr chain} {
  set tiles [lindex $chain_tiles $chain]
  set bit   [lindex $chain_bits $chain]

  # The output port buffer leaves the last tile for the end of the chain.
  set out_input [[port_buffer "scan_out\[$chain\]" out] findITerm A]
  $out_input disconnect

  for {set index 0} {$index < [llength $tiles]} {incr index} {
    set next [lindex $tiles [expr {$index + 1}]]
    set sink ""
    if {$next ne ""} {
      set sink [$next findITerm "scan_in\[$bit\]"]
    }
    set previous [add_lockup scan_lockup_${chain}_$index [lindex $tiles $index] $bit $sink]
    incr latches
  }

  set link 0
  foreach inst [lindex $chain_flops $chain] {
    foreach term {SE SI} {
      [$inst findITerm $term] disconnect
    }
    [$inst findITerm SE] connect $scan_en_net
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${chain}_$link]
      $output connect $previous
    }
    incr link
  }
  $out_input connect $previous

  set names [lmap inst [lindex $chain_flops $chain] { $inst getName }]
  puts $chain_file [format "%d %d %s %s %d %s" $chain [llength $names] [lindex $names 0] [lindex $names end] \
    $bit [join [lmap tile $tiles { $tile getName }]]]
  puts [format "chain %d: %d tiles on tile chain %d, %d spine flops, %s to %s" \
    $chain [llength $tiles] $bit [llength $names] [lindex $names 0] [lindex $names end]]
}
close $chain_file
puts "$latches lockup latches"

# The swap's tie cells now drive nothing.
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] != 1 || [$net getBTermCount] != 0} continue
  set driver [lindex [$net getITerms] 0]
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "$removed unused tie cells removed"

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# A link that jumps a stretch of its stripe without flops loads the output
# of its flop with a long wire, which took 86 ps from the worst functional
# path, so setup is repaired again. The margin covers the legalization
# that follows.
estimate_parasitics -placement
repair_timing -setup -setup_margin 5 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_cell_mix
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay min_max -through [get_pins scan_lockup_*/Q] -digits 1

write_db $::env(ARRAY_OUT)/stitch.odb
write_verilog $::env(ARRAY_OUT)/stitch.v
