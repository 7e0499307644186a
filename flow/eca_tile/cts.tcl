# ============================================================================
# cts.tcl    Core tile clock tree and timing repair at two corners
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/asap7.tcl
source $::env(PROJECT_ROOT)/flow/eca_tile/corners.tcl

read_repair_corners
read_db $::env(TILE_DIR)/stitch.odb
read_sdc $::env(FLOW_SDC)
set_layer_parasitics
set_cell_choice

set reports $::env(TILE_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and M5, so it is estimated on M5 (19 ohm/um) instead.
set_wire_rc -clock -layer M5

# LVT buffers only, which keep the clock-pin slew under the 60 ps limit at
# the typical corner.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Scan chain order
# ----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/eca_tile/scan_order.tcl
reorder_chains_by_leaf [ord::get_db_block] 4 $::env(TILE_DIR)/cts_chains.txt

# Port budgets count from the mean clock arrival at the registers once the
# tree exists, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

report_cts
report_clock_skew -setup
report_clock_skew -hold
foreach corner {ss ff} {
  puts [format "mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_clock_min_period
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup is held to SS and hold to FF with a margin of 10 ps, since hold in
# flat timing of the array read 4 to 6 ps worse than in the tile alone.
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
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
report_design_area
report_clock_skew -setup
report_clock_skew -hold
foreach corner {ss ff} {
  puts [format "mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.rpt

write_db $::env(TILE_DIR)/cts.odb
