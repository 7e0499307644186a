# ============================================================================
# final.tcl    Core tile fill, final database and extraction
# ============================================================================

source $::env(PROJECT_ROOT)/flow/common/asap7.tcl
source $::env(PROJECT_ROOT)/flow/eca_tile/corners.tcl

read_repair_corners
read_db $::env(TILE_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_layer_parasitics

set reports $::env(TILE_DIR)/reports
file mkdir $reports

check_antennas -report_file $reports/route_antennas.rpt
if {![design_is_routed]} {
  error "the tile has unrouted nets"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only, because decap cells placed after routing can break the
# spacing to wires already on M1. The placer needs fillers of every flavour
# that the rows hold.
filler_placement {
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
check_placement -verbose
global_connect
check_supply_pins

write_db $::env(TILE_DIR)/final.odb
write_def $::env(TILE_DIR)/final.def
write_verilog $::env(TILE_DIR)/final.v

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

# The database is written first, since extraction drops the router's
# patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(TILE_DIR)/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(TILE_DIR)/final.spef
}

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
  -fields {fanout cap slew} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.rpt
