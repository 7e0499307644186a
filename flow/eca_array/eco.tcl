# ============================================================================
# eco.tcl    ECO round 2 on the routed array: slew, setup and hold
# ============================================================================
#
# Reads round 1 (eco_clock, routed and extracted) and writes eco_place.odb
# with the repairs placed and legal; eco_route.tcl routes them.
#
#   - repair_design for the output slew over the limit at SS,
#   - repair_timing -setup for any setup miss,
#   - repair_timing -hold at FF with ECO_HOLD_MARGIN, and a wider margin at
#     the tile macro pins: ECO_TILE_HOLD_UNCERTAINTY is the hold uncertainty
#     at the tile clock pins in this session instead of the SDC's 8 ps,
#     because flat timing of the routed hierarchy read tile 0's out_credit
#     pin 9.1 ps worse than the tile's Liberty view did (array_final_3).

source $::env(FLOW_DIR)/eca_array/eco_common.tcl

eco_open $::env(ARRAY_OUT)/eco_clock.odb $::env(ARRAY_OUT)/eco_clock.spef
set block   [ord::get_db_block]
set reports $::env(ARRAY_OUT)/reports
file mkdir $reports
set hold_margin   [expr {double($::env(ECO_HOLD_MARGIN))}]
set tile_hold_unc [expr {double($::env(ECO_TILE_HOLD_UNCERTAINTY))}]

puts "before the repairs:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators > $reports/eco_drv_before.rpt

set before [eco_snapshot]
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 3
set_clock_uncertainty -hold $tile_hold_unc [get_pins {tiles[*].tile/clk}]
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold 8 [get_pins {tiles[*].tile/clk}]

eco_finish $before $::env(ARRAY_OUT)/eco_place.odb
