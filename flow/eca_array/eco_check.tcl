# ============================================================================
# eco_check.tcl    Router's own check of a spliced ECO route
# ============================================================================
#
# The router keeps its spacing rules against the held special wiring, but
# not the convex corner spacing of M2 to M5: the first spliced route had
# 191 corner-spacing violations, each between a routed and a held net
# (array_eco_6). The router's checker runs on the spliced DEF, where every
# wire is regular again, and lists each violation that names a spliced
# net, with the nets it names. Routing those nets again with the others
# held gave more violations, not fewer, and keeping the held nets along
# their route as regular wiring left the router stalled at 1,204
# violations, so the corners are patched instead (eco_corners.py) and the
# patched DEF is checked again.

source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/eca_array/common.tcl

read_array_lefs
read_def $::env(ECO_CHECK_DEF)
set block [ord::get_db_block]

set handle [open $::env(ECO_SPLICED)]
set routed [dict create]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} { dict set routed $name 1 }
}
close $handle

set report [file rootname $::env(ECO_CHECK_DEF)]_check.rpt
set start [clock seconds]
drt::check_drc -box [list -1000000000 -1000000000 1000000000 1000000000] \
  -output_file $report -marker_name eco_check
puts [format "router check: %d s" [expr {[clock seconds] - $start}]]

# Markers with a spliced net among their sources
set handle [open $report]
set text [read $handle]
close $handle
set violations 0
set types [dict create]
set markers 0
set again [dict create]
foreach entry [lrange [split [string map [list "violation type: " \x01] $text] \x01] 1 end] {
  incr markers
  set type [string trim [lindex [split $entry "\n"] 0]]
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $entry] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_check: no net $name in the spliced DEF"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $name
  }
  set involved 0
  foreach name $nets {
    if {[dict exists $routed $name]} { set involved 1 }
  }
  if {!$involved} continue
  incr violations
  dict incr types $type
  foreach name $nets { dict set again $name 1 }
}
puts "router check: $markers markers, $violations with a spliced net, naming [dict size $again] nets"
if {$violations > 0} {
  dict for {type count} $types { puts "  $type: $count" }
}
set handle [open [file rootname $::env(ECO_CHECK_DEF)]_check_nets.txt w]
puts -nonewline $handle [join [lsort [dict keys $again]] "\n"]
close $handle
