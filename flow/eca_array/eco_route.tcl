# ============================================================================
# eco_route.tcl    Spliced ECO route: fill, database and extraction
# ============================================================================
#
# Reads ECO_IN's DEF with the routed nets of the scratch route spliced in
# and their line ends patched where the router's check asks for it
# (eco_route.sh), so every net that the ECO did not touch or release keeps
# the wire it had. Writes ECO_OUT as odb, def, v and spef, and counts the
# nets whose wires changed against ECO_BASE_DEF, the routed DEF before the
# edits.

source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/eca_tile/corners.tcl
source $::env(FLOW_DIR)/eca_array/common.tcl

read_repair_corners
foreach {corner tile_lib} [list ss $::env(TILE_LIB) ff $::env(TILE_LIB_FF)] {
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $tile_lib
}
set out $::env(ARRAY_OUT)/$::env(ECO_OUT)
read_array_lefs
read_def $::env(ECO_ROUTED_DEF)
set_layer_parasitics

# A DEF carries no core area, and the block read from it takes the rows'
# extent (66,250 um2 in the first clean-checkout run), so the floorplan's
# core, the whole die (floorplan.tcl), is set again.
set block [ord::get_db_block]
$block setCoreArea [$block getDieArea]

# A DEF carries no global connection rules either, so the fill cells added
# below need those of the power grid stage again.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground

set reports $::env(ARRAY_OUT)/reports
file mkdir $reports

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

# Nets whose wires differ from the routed DEF before the edits
exec python3 $::env(FLOW_DIR)/eca_array/wire_changes.py $::env(ECO_BASE_DEF) $out.def \
  --rerouted $::env(ECO_ROUTED) >@ stdout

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
report_checks -path_delay max -corner ss -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/$::env(ECO_OUT)_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $reports/$::env(ECO_OUT)_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$::env(ECO_OUT)_drv.rpt

# Slacks as sign-off reads them, one corner a session (corner_slack.tcl)
foreach corner {SS FF} {
  puts [exec env SLACK_CORNER=$corner SLACK_ODB=$out.odb SLACK_SPEF=$out.spef \
          openroad -exit -no_init -threads 4 $::env(FLOW_DIR)/eca_array/corner_slack.tcl \
          | grep " alone, " 2>@ stderr]
}
