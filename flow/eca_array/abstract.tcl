# ============================================================================
# abstract.tcl    LEF and one Liberty corner of the routed array
# ============================================================================

source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/eca_array/common.tcl

# One corner a session. With two corners loaded, the fast view takes the
# slow clock-to-output and hides hold misses at the next level.
set corner $::env(CORNER)
read_array_libraries $corner
read_db $::env(ARRAY_OUT)/$::env(ARRAY_FINAL).odb

# The views are written without set_driving_cell, because write_timing_model
# would count the clock port's driver into every arc. write_timing_model
# sets the derates aside while it measures, so the views carry none: a model
# written after unset_timing_derate is the same file.
set file [open $::env(ARRAY_SDC)]
set sdc_text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $sdc_text {} sdc_text
set view_sdc $::env(ARRAY_OUT)/abstract_[string tolower $corner].sdc
set file [open $view_sdc w]
puts -nonewline $file $sdc_text
close $file
# The parasitics go in before the SDC, whose port budgets take the register
# nearest the mean clock arrival when it is read.
read_spef $::env(ARRAY_OUT)/$::env(ARRAY_FINAL).spef
set ::clock_tree_built 1
read_sdc $view_sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The clock tree path arcs of this model are set again from the measured
# clock arrivals (clock_tree_arcs.py).
write_timing_model -library_name eca_array_[string tolower $corner] \
  $::env(ARRAY_OUT)/timing_model_[string tolower $corner].lib

if {$corner ne "SS"} {
  exit
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The abstract obstructs each used layer over the whole die. On M1 to M4
# the keep-out, the hard placement blockage that has routing obstructions
# on those layers, is cut out of it, so that the chip can place its thermal
# sensor and process monitor there.
set block [ord::get_db_block]
set keepout {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set layers {}
  foreach obstruction [$block getObstructions] {
    set shape [$obstruction getBBox]
    if {[$shape xMin] == [$box xMin] && [$shape yMin] == [$box yMin] &&
        [$shape xMax] == [$box xMax] && [$shape yMax] == [$box yMax]} {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  if {[lsort $layers] eq {M1 M2 M3 M4}} {
    lappend keepout [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {[llength $keepout] != 1} {
  error "expected one keep-out with obstructions on M1 to M4, found [llength $keepout]"
}
lassign [lindex $keepout 0] box_x0 box_y0 box_x1 box_y1

set abstract $::env(ARRAY_OUT)/eca_array.abstract.lef
write_abstract_lef -bloat_occupied_layers $abstract
set handle [open $abstract]
set lines [split [read $handle] "\n"]
close $handle

set in_obs 0
set layer ""
set cut 0
set out {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
    set layer $name
  }
  if {$in_obs && $layer in {M1 M2 M3 M4} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    if {$x0 > $box_x0 || $y0 > $box_y0 || $x1 < $box_x1 || $y1 < $box_y1} {
      error "$layer obstruction $x0 $y0 $x1 $y1 does not hold the keep-out"
    }
    foreach rect [list [list $x0 $y0 $x1 $box_y0] [list $x0 $box_y1 $x1 $y1] \
                       [list $x0 $box_y0 $box_x0 $box_y1] [list $box_x1 $box_y0 $x1 $box_y1]] {
      lappend out [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$rect]
    }
    incr cut
    continue
  }
  lappend out $line
}
if {$cut != 4} {
  error "cut the keep-out from $cut obstructions of M1 to M4, expected 4"
}
set handle [open $::env(ARRAY_OUT)/eca_array.lef w]
puts -nonewline $handle [join $out "\n"]
close $handle
puts [format "keep-out %.3f %.3f %.3f %.3f um open on M1 to M4 in eca_array.lef" $box_x0 $box_y0 $box_x1 $box_y1]
