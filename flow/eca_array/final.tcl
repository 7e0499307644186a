# ============================================================================
# final.tcl    Array fill, final database and extraction
# ============================================================================

source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/eca_tile/corners.tcl
source $::env(FLOW_DIR)/eca_array/common.tcl

read_repair_corners
foreach {corner tile_lib} [list ss $::env(TILE_LIB) ff $::env(TILE_LIB_FF)] {
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $tile_lib
}
read_db $::env(ARRAY_OUT)/route.odb
set_layer_parasitics

set reports $::env(ARRAY_OUT)/reports
file mkdir $reports

check_antennas -report_file $reports/route_antennas.rpt
if {![design_is_routed]} {
  error "the array has unrouted nets"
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

write_db $::env(ARRAY_OUT)/final.odb
write_def $::env(ARRAY_OUT)/final.def
write_verilog $::env(ARRAY_OUT)/final.v

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

# The database is written first, since extraction drops the router's
# patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ARRAY_OUT)/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(ARRAY_OUT)/final.spef
}

# The SDC is read once the parasitics are in: its port budgets take the
# register nearest the mean clock arrival at the time it is read, and read
# before extraction that register came out 35 ps off the routed mean at FF,
# which turned the port hold report round (score_data outputs shown as
# misses, the scan_in ports as met, against sign-off).
set ::clock_tree_built 1
read_sdc $::env(ARRAY_SDC)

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
