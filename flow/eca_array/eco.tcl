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
#     The spine port registers, which capture the tile outputs, get
#     ECO_SPINE_PORT_HOLD_UNCERTAINTY, since flat timing read tile 3's
#     ctr_req_thread[2] into its port register at -0.37 ps where the
#     array's own timing read +4.13 ps. At 20 ps on these 1,406 registers
#     the ECO grew from 163 to 890 cells.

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
set spine_port_hold_unc [expr {double($::env(ECO_SPINE_PORT_HOLD_UNCERTAINTY))}]

puts "before the ECO:"
corner_slacks $::env(ARRAY_OUT)/final.odb $::env(ARRAY_OUT)/final.spef
report_check_types -max_slew -violators > $reports/eco_drv_before.rpt

set before [eco_snapshot]
remove_fillers
global_route -start_incremental

source $::env(FLOW_DIR)/eca_array/eco_clock.tcl
puts "after the clock edits, an estimate with the split leaves unextracted:"
puts [format "  setup at SS %.1f ps, hold at FF %.1f ps" [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
set tile_clocks [get_pins {tiles[*].tile/clk}]
set spine_port_clocks [get_pins {tiles[*].spine_port.*/CLK}]
if {[llength $spine_port_clocks] == 0} {
  error "no spine port registers found"
}
set_clock_uncertainty -hold $tile_hold_unc $tile_clocks
set_clock_uncertainty -hold $spine_port_hold_unc $spine_port_clocks
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold 8 $tile_clocks
set_clock_uncertainty -hold 8 $spine_port_clocks

eco_finish $before $::env(ARRAY_OUT)/eco_place.odb
