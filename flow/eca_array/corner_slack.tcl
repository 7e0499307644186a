# ============================================================================
# corner_slack.tcl    Worst slacks of an array database at one corner
# ============================================================================

source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/eca_array/common.tcl

# One corner a session, as sign-off times the array. A two-corner session
# that has swapped cells reads setup slacks far below the real ones
# (eco_vt.tcl), so each ECO stage reads its written database here again.
set corner $::env(SLACK_CORNER)
if {$corner eq "FF"} {
  set ::env(TILE_LIB) $::env(TILE_LIB_FF)
} elseif {$corner ne "SS"} {
  error "SLACK_CORNER is $corner, expected SS or FF"
}
read_array_libraries $corner
read_db $::env(SLACK_ODB)
set_layer_parasitics
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARRAY_SDC)

set_cmd_units -time ps
puts [format "%s alone, %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
  $corner [file tail $::env(SLACK_ODB)] [worst_slack -max] [total_negative_slack -max] \
  [worst_slack -min] [total_negative_slack -min]]
