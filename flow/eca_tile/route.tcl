# ============================================================================
# route.tcl    Core tile detailed routing
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/asap7.tcl
source $::env(PROJECT_ROOT)/flow/eca_tile/corners.tcl

read_repair_corners
read_db $::env(TILE_DIR)/groute.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_layer_parasitics

set reports $::env(TILE_DIR)/reports
file mkdir $reports

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route \
  -output_drc           $reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter      $::env(ROUTE_ITERATIONS) \
  -verbose 1

# The routed database is kept before anything else runs, so that a later
# step can start again from it without a new route.
write_db $::env(TILE_DIR)/route.odb
