# ============================================================================
# eco_common.tcl    Opening, legalization and wire removal of an ECO round
# ============================================================================
#
# A round reads a routed, extracted database, edits it, and leaves the
# edits placed and legal with the wires of every touched net removed, for
# eco_route.tcl to route.

source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/eca_tile/corners.tcl
source $::env(FLOW_DIR)/eca_array/common.tcl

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

# Master and location of every cell before the edits, so that new, resized
# and moved cells can be told apart afterwards.
proc eco_snapshot {} {
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $before
}

# Legalizes the new and resized cells with every other cell locked, removes
# the wires of every net on a changed cell and on its neighbours, ends the
# incremental global route and writes the database.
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

  # The wires of every net on a new, resized or moved cell are removed, and
  # those of every cell within a micron of one, so that the router redoes them
  # whole: a round on array_final_2 stopped in detailed routing on pins of
  # untouched neighbours that had lost their access points (DRT-1231 on
  # loader_input.skid registers beside new hold buffers).
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    lappend touched $inst
  }

  set dbu    [$block getDbUnitsPerMicron]
  set bucket [expr {2 * $dbu}]
  set margin $dbu
  set grid [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
      for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
        dict lappend grid "$x,$y" $inst
      }
    }
  }
  set reroute [dict create]
  foreach inst $touched {
    dict set reroute $inst 1
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set x [expr {$x0 / $bucket}]} {$x <= $x1 / $bucket} {incr x} {
      for {set y [expr {$y0 / $bucket}]} {$y <= $y1 / $bucket} {incr y} {
        if {![dict exists $grid "$x,$y"]} continue
        foreach other [dict get $grid "$x,$y"] {
          set other_box [$other getBBox]
          if {[$other_box xMax] >= $x0 && [$other_box xMin] <= $x1
              && [$other_box yMax] >= $y0 && [$other_box yMin] <= $y1} {
            dict set reroute $other 1
          }
        }
      }
    }
  }

  set destroyed 0
  foreach inst [dict keys $reroute] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "cells changed: [llength $touched], cells with rerouted nets: [dict size $reroute], wires removed: $destroyed"
  global_route -end_incremental
  global_connect
  check_supply_pins

  write_db $out_odb

  puts "after the edits (new and changed nets without parasitics):"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
