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
# would count the clock port's driver into every arc. The derates stay, so
# that the SRAM arcs keep their 10%.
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

write_timing_model -library_name eca_array_[string tolower $corner] \
  $::env(ARRAY_OUT)/eca_array_[string tolower $corner].lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(ARRAY_OUT)/eca_array.lef
}
