# ============================================================================
# eco_common.tcl    Opening, legalization and wire removal of an ECO round
# ============================================================================
#
# A round reads a routed, extracted database, edits it, and leaves the
# edits placed and legal with the wires of every touched net removed, for
# eco_route.sh to route.

source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/eca_tile/corners.tcl
source $::env(FLOW_DIR)/eca_array/common.tcl
source $::env(FLOW_DIR)/eca_array/clock_balance.tcl

# The SDC is read after the parasitics, since its port budgets take the
# register nearest the mean clock arrival at the time it is read: read
# before them, the reference came out 35 ps late at FF, and the session then
# reported the score_data outputs as hold misses and the scan_in ports as
# met, the other way round from sign-off (array_final_3).
proc eco_open {odb spef} {
  global platform_dir
  read_repair_corners
  foreach {corner tile_lib} [list ss $::env(TILE_LIB) ff $::env(TILE_LIB_FF)] {
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $tile_lib
  }
  read_db $odb
  set_layer_parasitics
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(ARRAY_SDC)
  set_cell_choice
}

# Worst slacks of a written database, each corner in a session of its own
# (corner_slack.tcl), as sign-off reads them
proc corner_slacks {odb spef} {
  foreach corner {SS FF} {
    puts [exec env SLACK_CORNER=$corner SLACK_ODB=$odb SLACK_SPEF=$spef \
            openroad -exit -no_init -threads 4 $::env(FLOW_DIR)/eca_array/corner_slack.tcl \
            | grep " alone, " 2>@ stderr]
  }
}

# Master and location of every cell before the edits, so that new, resized
# and moved cells can be told apart afterwards.
proc eco_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Legalizes the new and resized cells with every other cell locked, ends the
# incremental global route, removes the wires of the nets that the edits
# touched and writes the database and its DEF, with the lists of the
# touched nets and cells.
#
# The router, given the database with its other wires in place, visits the
# whole array and stopped on DRT-1231 at untouched pins beside new cells
# (array_eco_2, array_eco_4), so eco_route.sh routes the touched nets in a
# scratch design in which every other wire is held as special wiring.
proc eco_finish {before out_odb} {
  set block [ord::get_db_block]

  # Cells present before the round are locked, so that only new and resized
  # cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  global_route -end_incremental

  # A new, resized or moved cell takes the wires of every net on its pins.
  # A net that lost a pin to a new buffer is on that buffer's input, so it
  # is among them.
  set touched_cells {}
  set touched_nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lappend touched_cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set touched_nets [$net getName] $net
    }
  }
  set destroyed 0
  dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }

  # The clock leaf edits remove the wires of the leaves that they split,
  # whose driver stays where it was, so every signal net without a wire is
  # listed with the touched nets.
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set touched_nets [$net getName] $net
  }
  puts "cells new, resized or moved: [llength $touched_cells], nets touched: [dict size $touched_nets], wires removed: $destroyed"
  set out [file rootname $out_odb]
  set handle [open ${out}_nets.txt w]
  puts $handle [join [lsort [dict keys $touched_nets]] "\n"]
  close $handle
  set handle [open ${out}_cells.txt w]
  puts $handle [join [lsort $touched_cells] "\n"]
  close $handle
  global_connect
  check_supply_pins

  write_db $out_odb
  write_def $out.def

  puts "after the edits, an estimate with new and changed nets unextracted:"
  puts [format "  setup at SS %.1f ps, hold at FF %.1f ps" [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
}
