# ============================================================================
# eco.tcl    ECO edits on the routed array: clock leaves, slew, setup, hold
# ============================================================================
#
# Reads the routed, extracted array (final) and writes eco_place.odb with the
# edits placed and legal; eco_route.sh routes them. In order:
#
#   - clock leaves over ECO_CLOCK_SLEW at SS get a second driver
#     (eco_clock.tcl),
#   - repair_design for the output slew over the limit at SS, less
#     ECO_SLEW_MARGIN percent,
#   - repair_timing -setup for any setup miss within ECO_SETUP_MARGIN,
#   - repair_timing -hold at FF with ECO_HOLD_MARGIN, and a wider margin at
#     the tile macro pins: ECO_TILE_HOLD_UNCERTAINTY is the hold uncertainty
#     at the tile clock pins in this session instead of the SDC's 8 ps,
#     because flat timing of the routed hierarchy read tile 0's out_credit
#     pin 9.1 ps worse than the tile's Liberty view did (array_final_3).

source $::env(FLOW_DIR)/eca_array/eco_common.tcl

eco_open $::env(ARRAY_OUT)/final.odb $::env(ARRAY_OUT)/final.spef
set block   [ord::get_db_block]
set reports $::env(ARRAY_OUT)/reports
file mkdir $reports
set clock_slew_limit [expr {double($::env(ECO_CLOCK_SLEW))}]
set setup_margin     [expr {double($::env(ECO_SETUP_MARGIN))}]
set slew_margin      [expr {double($::env(ECO_SLEW_MARGIN))}]
set hold_margin      [expr {double($::env(ECO_HOLD_MARGIN))}]
set tile_hold_unc    [expr {double($::env(ECO_TILE_HOLD_UNCERTAINTY))}]

puts "before the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators > $reports/eco_drv_before.rpt

set before [eco_snapshot]
remove_fillers
global_route -start_incremental

source $::env(FLOW_DIR)/eca_array/eco_clock.tcl
puts "after the clock edits:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
set_clock_uncertainty -hold $tile_hold_unc [get_pins {tiles[*].tile/clk}]
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold 8 [get_pins {tiles[*].tile/clk}]

eco_finish $before $::env(ARRAY_OUT)/eco_place.odb
