# ============================================================================
# eco_route.tcl    Detailed routing, fill and extraction of an ECO round
# ============================================================================
#
# Routes ECO_IN.odb (the edits, placed and legal, with the wires of touched
# nets removed) and writes ECO_OUT as odb, def, v and spef.

source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/eca_tile/corners.tcl
source $::env(FLOW_DIR)/eca_array/common.tcl

read_repair_corners
foreach {corner tile_lib} [list ss $::env(TILE_LIB) ff $::env(TILE_LIB_FF)] {
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $tile_lib
}
set out $::env(ARRAY_OUT)/$::env(ECO_OUT)
read_db $::env(ARRAY_OUT)/$::env(ECO_IN).odb
set_layer_parasitics

set reports $::env(ARRAY_OUT)/reports
file mkdir $reports

set min_layer $::env(ARRAY_MIN_ROUTING_LAYER)
set max_layer $::env(ARRAY_MAX_ROUTING_LAYER)
if {$min_layer eq "M1"} {
  set min_layer M2
}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
detailed_route \
  -output_drc           $reports/$::env(ECO_OUT)_drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter      $::env(ROUTE_ITERATIONS) \
  -verbose 1
if {![design_is_routed]} {
  error "the array has unrouted nets after $::env(ECO_OUT)"
}
check_antennas -report_file $reports/$::env(ECO_OUT)_antennas.rpt

filler_placement {
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
check_placement -verbose
global_connect
check_supply_pins

write_db $out.odb
write_def $out.def
write_verilog $out.v

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------

# The SDC is read once the parasitics are in, so that its port budgets
# take the routed clock arrivals.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out.spef
}
set ::clock_tree_built 1
read_sdc $::env(ARRAY_SDC)

report_cell_mix
report_design_area
foreach corner {ss ff} {
  puts [format "mean clock arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/$::env(ECO_OUT)_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/$::env(ECO_OUT)_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(ECO_OUT)_drv.rpt
