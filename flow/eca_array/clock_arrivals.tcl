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

# Early and late arrival of each edge at every sink, by kind, from the
# clock edge of the same sense at the clk port
proc arrivals {pins} {
  set waveform [[lindex [get_clocks clk] 0] waveform]
  set edge_time [dict create rise [sta::time_sta_ui [lindex $waveform 0]] fall [sta::time_sta_ui [lindex $waveform 1]]]
  set table [dict create]
  foreach pin $pins {
    set kind [sink_kind $pin]
    foreach edge {rise fall} {
      set early [get_property $pin arrival_min_$edge]
      set late  [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "no $edge clock arrival at [get_full_name $pin]"
      }
      dict lappend table "$kind $edge early" [expr {$early - [dict get $edge_time $edge]}]
      dict lappend table "$kind $edge late" [expr {$late - [dict get $edge_time $edge]}]
    }
  }
  return $table
}

set pins [all_registers -clock_pins]
if {[llength $pins] == 0} {
  error "no register clock pins"
}

# The arrivals with the constraints' derates, then without them, which is
# how write_timing_model measures its clock tree path arcs.
set derated [arrivals $pins]
unset_timing_derate
set plain [arrivals $pins]

# One line for each derating, kind and edge: the sink count, the earliest
# early arrival, and the mean and latest of the late arrivals
set handle [open $::env(ARRIVALS_OUT) w]
foreach {label table} [list ocv $derated plain $plain] {
  foreach kind {tile latch flop sram} {
    foreach edge {rise fall} {
      if {![dict exists $table "$kind $edge late"]} {
        error "no $kind sinks"
      }
      set early [dict get $table "$kind $edge early"]
      set late  [dict get $table "$kind $edge late"]
      set sum 0.0
      foreach value $late { set sum [expr {$sum + $value}] }
      puts $handle [format "%s %s %s %d %.2f %.2f %.2f" $label $kind $edge [llength $late] \
        [tcl::mathfunc::min {*}$early] [expr {$sum / [llength $late]}] [tcl::mathfunc::max {*}$late]]
    }
  }
}
close $handle
puts "wrote $::env(ARRIVALS_OUT)"
