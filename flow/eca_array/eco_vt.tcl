# ============================================================================
# eco_vt.tcl    Threshold-voltage swaps on the routed ECO database
# ============================================================================
#
# Reads eco (routed, filled and extracted) and swaps cells between the
# kit's Vt flavours, whose cells share their layout, so that no wire
# changes and the extraction stays valid:
#
#   - a driver whose output slew exceeds ECO_VT_SLEW_LIMIT at SS goes to the next
#     faster flavour (R to L to SL); the long spine nets into the tiles'
#     cfg_data and ctr_rsp_data pins kept six such pins after the ECO's
#     repair_design (array_eco_3, worst 366.7 ps),
#   - on each path that misses hold at FF by less than ECO_VT_HOLD_MARGIN,
#     the cells go to the next slower flavour (SL to L to R), one at a time
#     from the launching flop on, where the worst setup slack through the
#     cell at SS, read before any swap, exceeds ECO_VT_SETUP_MARGIN by
#     ECO_VT_SETUP_STEP for each step. The setup report of this two-corner
#     session is not read after a swap: after replace_cell it read
#     -2809.1 ps, where a fresh session on the written database, with both
#     corners or with SS alone, reads +11.0 ps (array_eco_vt_1). The slacks
#     in the log come from such sessions, one a corner.
#
# It writes eco_vt.odb, .def and .v; eco_vt.spef is eco.spef, since every
# net keeps its wires and its pins.

source $::env(FLOW_DIR)/eca_array/eco_common.tcl

eco_open $::env(ARRAY_OUT)/eco.odb $::env(ARRAY_OUT)/eco.spef
set block   [ord::get_db_block]
set reports $::env(ARRAY_OUT)/reports
file mkdir $reports
set hold_margin  [expr {double($::env(ECO_VT_HOLD_MARGIN))}]
set setup_margin [expr {double($::env(ECO_VT_SETUP_MARGIN))}]
set setup_step   [expr {double($::env(ECO_VT_SETUP_STEP))}]
set_cmd_units -time ps -capacitance fF

proc flavour_of {master_name} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} { return "" }
  return $flavour
}

proc with_flavour {master_name flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name "_ASAP7_75t_$flavour" name
  return [[ord::get_db] findMaster $name]
}

# Swaps an instance (of the timer) to the flavour one step faster
# (direction 1) or slower (-1); returns the new cell's name, or "" where
# there is none.
proc swap_flavour {inst direction} {
  set order {R L SL}
  set master_name [get_property $inst ref_name]
  set index [lsearch $order [flavour_of $master_name]]
  if {$index < 0} { return "" }
  set next [expr {$index + $direction}]
  if {$next < 0 || $next >= [llength $order]} { return "" }
  set master [with_flavour $master_name [lindex $order $next]]
  if {$master eq "NULL"} { return "" }
  replace_cell $inst [$master getName]
  return [$master getName]
}

proc worst_output_setup {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set log [open $reports/eco_vt.txt w]

# Worst setup slack through each cell on a path within the hold margin, read
# before any swap.
set setup_before {}
set hold_candidates {}
foreach path_end [find_timing_paths -path_delay min -corner ff -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend cells [get_full_name [$pin instance]]
  }
  lappend hold_candidates [list [get_full_name [get_property $path_end endpoint]] $cells]
}
# A setup query while path ends are held updates the timing under them, so
# the setup slacks are read once the list is complete.
foreach item $hold_candidates {
  foreach cell [lindex $item 1] {
    dict set setup_before $cell [worst_output_setup [get_cells $cell]]
  }
}

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# Drivers are judged against the hand-off limit, 5% under the library's
# 320 ps, so that the views leave the chip margin on every pin.
set_max_transition $::env(ECO_VT_SLEW_LIMIT) [current_design]

for {set round 0} {$round < 3} {incr round} {
  set report [file join $reports eco_vt_slew_$round.rpt]
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set swapped 0
  set pins 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
    incr pins
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] ne "output"} {
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
      if {$driver eq ""} {
        error "slew at $pin_name: its net has no driving cell"
      }
      set pin $driver
    }
    set inst [$pin instance]
    set old [get_property $inst ref_name]
    set new [swap_flavour $inst 1]
    if {$new eq ""} {
      puts $log "slew [get_full_name $pin]: $old has no faster flavour"
      continue
    }
    puts $log "slew [get_full_name $pin]: [get_full_name $inst] $old -> $new"
    incr swapped
  }
  puts "slew round $round: $pins pins over, $swapped cells swapped"
  if {!$swapped} break
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# Path ends go stale once a cell is swapped, so the endpoints and their
# cells are listed first and each path is found again after every swap.
proc hold_slack {endpoint} {
  set path_end [lindex [find_timing_paths -path_delay min -corner ff -to [get_pins $endpoint]] 0]
  return [get_property $path_end slack]
}

set todo $hold_candidates
puts "hold: [llength $todo] endpoints within $hold_margin ps at FF"

set fixed 0
set left 0
foreach item $todo {
  lassign $item endpoint cells
  foreach cell $cells {
    set inst  [get_cells $cell]
    set steps 0
    while {[hold_slack $endpoint] < $hold_margin} {
      if {[dict get $setup_before $cell] - ($steps + 1) * $setup_step < $setup_margin} break
      set old [get_property $inst ref_name]
      set new [swap_flavour $inst -1]
      if {$new eq ""} break
      incr steps
      puts $log [format "hold %s: %s %s -> %s (setup through it %.1f ps before)" \
                   $endpoint $cell $old $new [dict get $setup_before $cell]]
    }
    if {[hold_slack $endpoint] >= $hold_margin} break
  }
  set slack [hold_slack $endpoint]
  if {$slack >= $hold_margin} {
    incr fixed
  } else {
    incr left
    puts $log [format "hold %s: %.1f ps left" $endpoint $slack]
  }
}
puts "hold: $fixed endpoints within the margin repaired, $left left"
close $log

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_vt_drv.rpt

write_db $::env(ARRAY_OUT)/eco_vt.odb
write_def $::env(ARRAY_OUT)/eco_vt.def
write_verilog $::env(ARRAY_OUT)/eco_vt.v
file copy -force $::env(ARRAY_OUT)/eco.spef $::env(ARRAY_OUT)/eco_vt.spef

puts "after the swaps:"
corner_slacks $::env(ARRAY_OUT)/eco_vt.odb $::env(ARRAY_OUT)/eco_vt.spef
