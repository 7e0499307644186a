# ============================================================================
# clock_arrivals.tcl    Clock arrivals at the routed array's sinks
# ============================================================================

source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/eca_array/common.tcl

# One corner a session, read as the Liberty views are
set corner $::env(CORNER)
read_array_libraries $corner
read_db $::env(ARRAY_OUT)/$::env(ARRAY_FINAL).odb
read_spef $::env(ARRAY_OUT)/$::env(ARRAY_FINAL).spef
set ::clock_tree_built 1
read_sdc $::env(ARRAY_OUT)/abstract_[string tolower $corner].sdc

# ----------------------------------------------------------------------------
# Sinks by kind
# ----------------------------------------------------------------------------

proc sink_kind {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  switch -glob -- $master {
    eca_tile       { return tile }
    fakeram_*      { return sram }
    DLL*           { return latch }
    default        { return flop }
  }
}

proc arrivals {pins} {
  set table [dict create]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no rising clock arrival at [get_full_name $pin]"
    }
    dict lappend table [sink_kind $pin] $arrival
  }
  return $table
}

set pins [all_registers -clock_pins]
if {[llength $pins] == 0} {
  error "no register clock pins"
}

# The late arrival with the constraints' derates, then without them, which
# is how write_timing_model measures its clock tree path arcs.
set derated [arrivals $pins]
unset_timing_derate
set plain [arrivals $pins]

set handle [open $::env(ARRIVALS_OUT) w]
foreach {label table} [list ocv $derated plain $plain] {
  foreach kind {tile latch flop sram} {
    if {![dict exists $table $kind]} {
      error "no $kind sinks"
    }
    set values [dict get $table $kind]
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    puts $handle [format "%s %s %d %.1f %.1f %.1f" $label $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
}
close $handle
puts "wrote $::env(ARRIVALS_OUT)"
