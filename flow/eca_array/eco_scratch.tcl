# ============================================================================
# eco_scratch.tcl    Route of an ECO's changed nets, other wires held
# ============================================================================
#
# Reads the scratch DEF of eco_hold.py, in which every untouched net is
# special wiring, so that global and detailed route see only the nets that
# the ECO touched or released. The design is read from a DEF rather than
# an odb, following the sign-off tool's closing notes, which report a crash
# on nets made special in a session opened from an odb.

source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/eca_array/common.tcl

read_array_lefs
read_def $::env(ECO_SCRATCH).def

set reports $::env(ARRAY_OUT)/reports
file mkdir $reports

set min_layer $::env(ARRAY_MIN_ROUTING_LAYER)
set max_layer $::env(ARRAY_MAX_ROUTING_LAYER)
if {$min_layer eq "M1"} {
  set min_layer M2
}
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Same layer adjustments as the array's global route
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-$max_layer 0.25

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} { incr routed }
}
puts "nets to route: $routed"

set start [clock seconds]
global_route -congestion_iterations 50 -verbose
puts [format "global route: %d s" [expr {[clock seconds] - $start}]]

set start [clock seconds]
detailed_route \
  -output_drc           $reports/$::env(ECO_OUT)_scratch_drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter      $::env(ROUTE_ITERATIONS) \
  -verbose 1
puts [format "detailed route: %d s" [expr {[clock seconds] - $start}]]

write_def $::env(ECO_SCRATCH)_routed.def
