# ============================================================================
# pdn.tcl    Array power grid from M1 rails to the M9 bumps
# ============================================================================

source $::env(FLOW_DIR)/common/asap7.tcl
source $::env(FLOW_DIR)/eca_array/common.tcl

read_db $::env(ARRAY_OUT)/floorplan.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine and die grid
# ----------------------------------------------------------------------------

# M1 and M2 rails exist only where rows do, so they stop at the channels,
# the macros and the keep-out. M5 is cut by the tiles, whose own M5 straps
# take its place there. M6 crosses the tiles and picks up their straps.
# M8 and M9 are the widest the kit allows, because at 0.4 ohm a square the
# top layers set most of the drop. The M5 pitch in the spine is half the
# tile's to shorten the M1 rail runs under the SFU multipliers.
define_pdn_grid -name array -voltage_domains CORE
add_pdn_stripe -grid array -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid array -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid array -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid array -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid array -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid array -layer M8 -width 2.000 -spacing 3.000 -pitch 10.0 -offset 2.500
add_pdn_stripe -grid array -layer M9 -width 2.000 -spacing 3.000 -pitch 10.0 -offset 2.500

# Default via arrays above M6 break the kit's cut spacing, so the cut pitch
# is given on those two connections.
add_pdn_connect -grid array -layers {M1 M2}
add_pdn_connect -grid array -layers {M2 M5}
add_pdn_connect -grid array -layers {M5 M6}
add_pdn_connect -grid array -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid array -layers {M7 M8}
add_pdn_connect -grid array -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles and SRAMs
# ----------------------------------------------------------------------------

define_pdn_grid -name tiles -macro -cells eca_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

# The SRAM supply runs on M4 rails. M5 straps over each macro stop short of
# its west edge to leave the pin column free.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

# Bumps are 16 um pads on one lattice of 15 x 20 um, centred on the M9 and
# M8 strap pattern. VSS takes the points whose column and row numbers are
# both even, VDD those whose numbers are both odd, so each rail has a bump
# every 30 um across and 40 um up and the VSS bumps sit half a pitch off the
# VDD bumps both ways. The 15 um column step is an odd multiple of the 5 um
# strap step, so every point of a rail falls on a strap of that rail. A
# point is kept where its pad lies wholly inside the die. Its pin is the
# strap's width under the pad.
set bump_size    16.0
set column_step  15.0
set row_step     20.0

set die [$block getDieArea]
set die_width  [um [$die xMax]]
set die_height [um [$die yMax]]

proc strap_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
      lappend boxes [list [um [$wire xMin]] [um [$wire yMin]] [um [$wire xMax]] [um [$wire yMax]]]
    }
  }
  return $boxes
}

# lattice centre, the middle of the outermost VSS straps
set vss_columns [lmap box [strap_boxes VSS M9] {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]
set vss_rows    [lmap box [strap_boxes VSS M8] {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]
set centre_x [expr {([tcl::mathfunc::min {*}$vss_columns] + [tcl::mathfunc::max {*}$vss_columns]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$vss_rows] + [tcl::mathfunc::max {*}$vss_rows]) / 2}]
puts [format "bump lattice centre (%.3f, %.3f) um, die centre (%.3f, %.3f) um" \
  $centre_x $centre_y [expr {$die_width / 2}] [expr {$die_height / 2}]]

set m9 [tech_layer M9]
set half_size [expr {$bump_size / 2}]
set columns [expr {int(ceil($die_width / $column_step))}]
set rows    [expr {int(ceil($die_height / $row_step))}]
foreach net_name {VSS VDD} parity {0 1} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set straps [strap_boxes $net_name M9]
  set bumps 0
  for {set row -$rows} {$row <= $rows} {incr row} {
    if {($row & 1) != $parity} continue
    set y [expr {$centre_y + $row * $row_step}]
    if {$y - $half_size < 0 || $y + $half_size > $die_height} continue
    for {set column -$columns} {$column <= $columns} {incr column} {
      if {($column & 1) != $parity} continue
      set x [expr {$centre_x + $column * $column_step}]
      if {$x - $half_size < 0 || $x + $half_size > $die_width} continue

      set strap {}
      foreach box $straps {
        lassign $box x0 y0 x1 y1
        if {abs(($x0 + $x1) / 2 - $x) < 0.001 && $y - $half_size >= $y0 && $y + $half_size <= $y1} {
          set strap $box
        }
      }
      if {$strap eq {}} {
        error [format "%s: no strap under the bump at (%.3f, %.3f) um" $net_name $x $y]
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m9 [dbu [lindex $strap 0]] [dbu [expr {$y - $half_size}]] \
        [dbu [lindex $strap 2]] [dbu [expr {$y + $half_size}]]
      $bpin setPlacementStatus FIRM
      incr bumps
    }
  }
  puts "$net_name: $bumps bumps"
}

write_db $::env(ARRAY_OUT)/pdn.odb
