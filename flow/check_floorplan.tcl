# ============================================================================
# check_floorplan.tcl    Floorplan, pin, layer and scan targets of both levels
# ============================================================================

# ----------------------------------------------------------------------------
# Driver
# ----------------------------------------------------------------------------

# One openroad session holds one database, so the script runs itself once
# for each level and gathers the lines. The flow settings of both levels are
# checked in a session of their own, which needs no database, so that CI can
# check them before the array is placed. A session that ends without its
# closing line counts as a miss.
if {![info exists ::env(CHECK_LEVEL)]} {
  set levels [expr {[info exists ::env(CHECK_LEVELS)] ? $::env(CHECK_LEVELS) : "tile array"}]
  set sessions {}
  foreach level $levels {
    if {$level ni {tile array routed}} {
      puts [format "%-4s %-28s %s" FAIL "levels" "unknown level $level, expected tile, array or routed"]
      puts FAIL
      exit 1
    }
  }
  foreach level {tile settings array routed} {
    if {$level eq "settings" || $level in $levels} { lappend sessions $level }
  }
  set misses 0
  foreach level $sessions {
    set ::env(CHECK_LEVEL) $level
    catch {exec openroad -no_init -exit [info script] 2>@1} output
    set finished 0
    foreach line [split $output "\n"] {
      if {[regexp {^(pass|FAIL) } $line]} {
        puts $line
        if {[string match FAIL* $line]} { incr misses }
      }
      if {$line eq "finished $level"} { set finished 1 }
    }
    if {!$finished} {
      puts [format "%-4s %-28s %s" FAIL "$level session" "ended early: [lindex [split [string trim $output] \n] end]"]
      incr misses
    }
  }
  puts [expr {$misses ? "FAIL" : "PASS"}]
  exit [expr {$misses ? 1 : 0}]
}

set failures 0

proc result {name passed detail} {
  global failures
  if {!$passed} { incr failures }
  puts [format "%-4s %-28s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
}

# A check that cannot run counts as a miss.
proc guarded {name body} {
  if {[catch {uplevel 1 $body} message]} {
    result $name 0 "could not run: $message"
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# The keep-out is the hard placement blockage of its exact size
proc keepout_box {block size} {
  set found {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {abs([um [$box getDX]] - $size) < 0.01 && abs([um [$box getDY]] - $size) < 0.01} {
      set found $box
    }
  }
  return $found
}

# Bump pads are the M9 pins of the supply nets, 16 um squares centred on
# each pin. Each must lie inside the die, and every drop source of the
# sign-off configuration under a pad of its own net.
proc bump_pads {block size} {
  set pads [dict create]
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} continue
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
        set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
        dict lappend pads $net_name [list [expr {$x - $size / 2}] [expr {$y - $size / 2}] \
                                          [expr {$x + $size / 2}] [expr {$y + $size / 2}]]
      }
    }
  }
  return $pads
}

# Drop sources of the sign-off configuration, "sources.NET = [ ... ]" with
# one ["LAYER", x, y] point a line
proc drop_sources {path} {
  set handle [open $path]
  set sources [dict create]
  set net ""
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*sources\.(\w+)\s*=\s*\[\s*$} $line -> name]} {
      set net $name
    } elseif {$net ne "" && [regexp {^\s*\]\s*$} $line]} {
      set net ""
    } elseif {$net ne ""} {
      if {![regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\],?\s*$} $line -> layer x y]} {
        close $handle
        error "$path:$number: unparsed source line"
      }
      dict lappend sources $net [list $layer $x $y]
    }
  }
  close $handle
  return $sources
}

proc bump_checks {block size sources_path} {
  guarded "bump pads" {
    set die [$block getDieArea]
    set width  [um [$die xMax]]
    set height [um [$die yMax]]
    set pads [bump_pads $block $size]
    set outside {}
    set counts {}
    set margin 1e9
    foreach net_name {VDD VSS} {
      if {![dict exists $pads $net_name]} {
        error "no bumps on $net_name"
      }
      lappend counts "[llength [dict get $pads $net_name]] $net_name"
      foreach pad [dict get $pads $net_name] {
        lassign $pad x0 y0 x1 y1
        set edge [tcl::mathfunc::min $x0 $y0 [expr {$width - $x1}] [expr {$height - $y1}]]
        set margin [expr {min($margin, $edge)}]
        if {$edge < -0.0005} {
          lappend outside [format "%s (%.3f, %.3f)" $net_name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
      }
    }
    result "bump pads" [expr {[llength $outside] == 0}] \
      [format "%s bumps of %.0f um, nearest %.3f um from the die edge, %d past it %s" \
        [join $counts ", "] $size $margin [llength $outside] [lrange $outside 0 3]]
  }

  guarded "drop sources" {
    set pads [bump_pads $block $size]
    set sources [drop_sources $sources_path]
    set total 0
    set lost {}
    foreach net_name {VDD VSS} {
      if {![dict exists $sources $net_name]} {
        error "no sources for $net_name in $sources_path"
      }
      foreach point [dict get $sources $net_name] {
        lassign $point layer x y
        incr total
        set under 0
        foreach pad [dict get $pads $net_name] {
          lassign $pad x0 y0 x1 y1
          if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set under 1 }
        }
        if {!$under || $layer ne "M9"} {
          lappend lost [format "%s %s (%.3f, %.3f)" $net_name $layer $x $y]
        }
      }
    }
    result "drop sources" [expr {[llength $lost] == 0}] \
      [format "%d sources in %s, %d without a bump of their net %s" $total [file tail $sources_path] \
        [llength $lost] [lrange $lost 0 3]]
  }
}

# Obstruction rectangles of a LEF macro, by layer, in um
proc lef_obstructions {path} {
  set handle [open $path]
  set rects [dict create]
  set in_obs 0
  set layer ""
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> name]} {
      set layer $name
    } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]} {
      dict lappend rects $layer [list $x0 $y0 $x1 $y1]
    } elseif {$in_obs && [string trim $line] ne ""} {
      close $handle
      error "$path:$number: unparsed obstruction line"
    }
  }
  close $handle
  return $rects
}

proc rect_area {rect} {
  lassign $rect x0 y0 x1 y1
  return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}

proc rect_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [rect_area [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] \
                          [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]]
}

proc flop_counts {block} {
  set plain 0
  set scan  0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|ASYNC_DFF)} $name]} { incr plain }
    if {[regexp {^SDF} $name]} { incr scan }
  }
  return [list $plain $scan]
}

# SLVT cells among the standard cells, fill and taps left out
proc slvt_share {block} {
  set cells 0
  set slvt  0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  if {$cells == 0} {
    error "no standard cells"
  }
  return [list $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set tile_utilization  58.0
set utilization_band  2.0
set channel_limit     12.0
set keepout_size      20.0
set keepout_xfrac     0.40
set keepout_tolerance 0.5
set keepout_layers    {M1 M2 M3 M4}
set tile_top_layer    M5
set array_top_layer   M7
set sram_orientation  R0
set slvt_limit        35.0
set bump_size         16.0

set level $::env(CHECK_LEVEL)
if {$level in {tile array routed}} {
  set database [dict get {tile TILE_PLACED_ODB array ARRAY_PLACED_ODB routed ARRAY_ROUTED_ODB} $level]
  if {![info exists ::env($database)] || ![file exists $::env($database)]} {
    result "$level database" 0 "$database is not set or its file is missing"
    puts "finished $level"
    exit 1
  }
  read_db $::env($database)
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
}

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------

if {$level eq "tile"} {

  guarded "tile utilization" {
    set cells 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set type [$master getType]
      if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} continue
      set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set rows 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set rows [expr {$rows + [um [$box dx]] * [um [$box dy]]}]
    }
    set utilization [expr {100.0 * $cells / $rows}]
    result "tile utilization" [expr {abs($utilization - $tile_utilization) <= $utilization_band}] \
      [format "%.1f %% of the rows (cells without taps), target %.0f +/- %.0f points" \
        $utilization $tile_utilization $utilization_band]
  }

  guarded "tile routing layers" {
    set top [[$tech findLayer $tile_top_layer] getRoutingLevel]
    set max [$block getMaxRoutingLayer]
    set min [$block getMinRoutingLayer]
    set high_pins 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > $top} { incr high_pins }
        }
      }
    }
    result "tile routing layers" [expr {$min >= 1 && $max == $top && $high_pins == 0}] \
      "signal layers M$min to M$max, $high_pins pins above $tile_top_layer, allowed M1 to $tile_top_layer"
  }

  guarded "tile pin edge" {
    set off_edge {}
    set count 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr count
          if {[$box yMin] != [$die yMin]} { lappend off_edge [$bterm getName] }
        }
      }
    }
    result "tile pin edge" [expr {$count > 0 && [llength $off_edge] == 0}] \
      "$count pin shapes, [llength $off_edge] off the bottom edge [lrange $off_edge 0 4]"
  }

  guarded "tile SLVT share" {
    lassign [slvt_share $block] slvt cells share
    result "tile SLVT share" [expr {$share <= $slvt_limit}] \
      [format "%d of %d cells, %.1f %%, limit %.0f %%" $slvt $cells $share $slvt_limit]
  }

  guarded "tile scan flops" {
    lassign [flop_counts $block] plain scan
    result "tile scan flops" [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops"
  }
}

# ----------------------------------------------------------------------------
# Flow settings of both levels
# ----------------------------------------------------------------------------

# Reads "set NAME VALUE" and "NAME ?= VALUE" lines of the given files into a
# dictionary. The environment overrides make variables, as make does.
proc read_settings {paths} {
  set settings [dict create]
  foreach path $paths {
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*set\s+(\w+)\s+(\S+)\s*$} $line -> key value] ||
          [regexp {^\s*(ARRAY_\w+)\s*\??=\s*(\S+)} $line -> key value]} {
        dict set settings $key $value
      }
    }
    close $handle
  }
  foreach key [dict keys $settings ARRAY_*] {
    if {[info exists ::env($key)]} { dict set settings $key $::env($key) }
  }
  return $settings
}

proc layer_level {name} {
  if {![regexp {^M(\d)$} $name -> level]} { error "not a metal layer: $name" }
  return $level
}

if {$level eq "settings"} {
  set flow_dir $::env(FLOW_DIR)
  set array_files [concat $::env(ARRAY_SETTINGS) [list $flow_dir/eca_array/floorplan.tcl]]

  guarded "array layer settings" {
    set settings [read_settings $::env(ARRAY_SETTINGS)]
    set min_layer [dict get $settings ARRAY_MIN_ROUTING_LAYER]
    set max_layer [dict get $settings ARRAY_MAX_ROUTING_LAYER]
    result "array layer settings" [expr {$min_layer eq "M1" && [layer_level $max_layer] == [layer_level $array_top_layer]}] \
      "signal layers $min_layer to $max_layer, allowed M1 to $array_top_layer"
  }

  # A layer written out in a routing command of an array script must not
  # reach above the top layer either.
  guarded "array script layers" {
    set high {}
    foreach path $array_files {
      set handle [open $path]
      foreach line [split [read $handle] "\n"] {
        if {![regexp {^\s*(set_routing_layers|set_global_routing_layer_adjustment|global_route|place_pins|place_pin)\M} $line]} continue
        foreach name [regexp -all -inline {\mM\d\M} $line] {
          if {[layer_level $name] > [layer_level $array_top_layer]} { lappend high "[file tail $path]:$name" }
        }
      }
      close $handle
    }
    result "array script layers" [expr {[llength $high] == 0}] \
      "[llength $array_files] files, layers above $array_top_layer: [expr {[llength $high] ? $high : "none"}]"
  }

  guarded "plan channel" {
    source $flow_dir/common/plan.tcl
    result "plan channel" [expr {$plan_channel > 0 && $plan_channel <= $channel_limit}] \
      [format "channel %.1f um, limit %.0f um" $plan_channel $channel_limit]
  }

  guarded "plan tile count" {
    source $flow_dir/common/plan.tcl
    result "plan tile count" [expr {$plan_tiles % 2 == 0 && $plan_tiles >= 12 && $plan_tiles <= 16}] \
      "$plan_tiles tiles, even and 12 to 16 allowed"
  }

  guarded "array floorplan settings" {
    set settings [read_settings [list $flow_dir/eca_array/floorplan.tcl]]
    set misses {}
    if {[dict get $settings channel] ne {$plan_channel}} { lappend misses "channel not from plan.tcl" }
    if {[dict get $settings edge_margin] ne {$plan_edge_margin}} { lappend misses "edge margin not from plan.tcl" }
    if {[dict get $settings keepout_size] != $keepout_size} { lappend misses "keep-out [dict get $settings keepout_size] um" }
    if {[dict get $settings keepout_xfrac] != $keepout_xfrac} { lappend misses "keep-out at [dict get $settings keepout_xfrac]" }
    result "array floorplan settings" [expr {[llength $misses] == 0}] \
      "floorplan.tcl, misses: [expr {[llength $misses] ? [join $misses {, }] : "none"}]"
  }
}

# ----------------------------------------------------------------------------
# Array
# ----------------------------------------------------------------------------

if {$level eq "array"} {

  guarded "array routing layers" {
    set top [[$tech findLayer $array_top_layer] getRoutingLevel]
    set max [$block getMaxRoutingLayer]
    set high_pins 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] > $top} { incr high_pins }
        }
      }
    }
    result "array routing layers" [expr {$max == $top && $high_pins == 0}] \
      "top signal layer M$max, $high_pins signal pins above $array_top_layer"
  }

  guarded "array pin sides" {
    set sides {cnt_* west score_* east clk north}
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
      set side {}
      foreach {pattern wanted} $sides {
        if {[string match $pattern [$bterm getName]]} { set side $wanted }
      }
      if {$side eq {}} continue
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr count
          set on_side [dict get [dict create \
            west  [expr {[$box xMin] == [$die xMin]}] \
            east  [expr {[$box xMax] == [$die xMax]}] \
            north [expr {[$box yMax] == [$die yMax]}]] $side]
          if {!$on_side} { lappend wrong [$bterm getName] }
        }
      }
    }
    result "array pin sides" [expr {$count > 0 && [llength $wrong] == 0}] \
      "$count pin shapes of cnt_ (west), score_ (east) and clk (north), [llength $wrong] elsewhere [lrange $wrong 0 4]"
  }

  # --------------------------------------------------------------------------
  # Tile rows
  # --------------------------------------------------------------------------

  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "eca_tile"} {
      regexp {.*?(\d+)\D*$} [$inst getName] -> index
      lappend tiles [list [scan $index %d] $inst]
    }
  }
  set tiles [lsort -integer -index 0 $tiles]
  set per_row [expr {[llength $tiles] / 2}]
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]

  guarded "tile orientation" {
    set wrong {}
    foreach pair $tiles {
      lassign $pair index inst
      set box [$inst getBBox]
      set upper [expr {([$box yMin] + [$box yMax]) / 2 > $die_middle}]
      set expected [expr {$index < $per_row ? "R0" : "MX"}]
      set want_upper [expr {$index < $per_row}]
      if {[$inst getOrient] ne $expected || $upper != $want_upper} {
        lappend wrong "$index:[$inst getOrient]"
      }
    }
    foreach row {0 1} {
      set xs {}
      foreach pair [lrange $tiles [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]] {
        lappend xs [[[lindex $pair 1] getBBox] xMin]
      }
      if {$xs ne [lsort -integer $xs]} { lappend wrong "row $row not west to east" }
    }
    result "tile orientation" [expr {[llength $tiles] >= 2 && [llength $tiles] % 2 == 0 && [llength $wrong] == 0}] \
      "[llength $tiles] tiles, upper row R0 and lower row MX, misses: [expr {[llength $wrong] ? $wrong : "none"}]"
  }

  guarded "tile channels" {
    set widest 0.0
    set narrowest 1e9
    foreach row {0 1} {
      set boxes {}
      foreach pair [lrange $tiles [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]] {
        set box [[lindex $pair 1] getBBox]
        lappend boxes [list [$box xMin] [$box xMax]]
      }
      set boxes [lsort -integer -index 0 $boxes]
      for {set i 1} {$i < [llength $boxes]} {incr i} {
        set gap [um [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]]
        set widest [expr {max($widest, $gap)}]
        set narrowest [expr {min($narrowest, $gap)}]
      }
    }
    result "tile channels" [expr {$widest <= $channel_limit && $narrowest > 0}] \
      [format "channels %.3f to %.3f um, limit %.0f um" $narrowest $widest $channel_limit]
  }

  guarded "tile pins face spine" {
    set off_edge 0
    set count 0
    foreach pair $tiles {
      set inst [lindex $pair 1]
      set box [$inst getBBox]
      set upper [expr {([$box yMin] + [$box yMax]) / 2 > $die_middle}]
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        incr count
        if {$upper && [$pin yMin] != [$box yMin]} { incr off_edge }
        if {!$upper && [$pin yMax] != [$box yMax]} { incr off_edge }
      }
    }
    result "tile pins face spine" [expr {$count > 0 && $off_edge == 0}] \
      "$count tile pins, $off_edge not on the spine-facing edge"
  }

  # --------------------------------------------------------------------------
  # Keep-out
  # --------------------------------------------------------------------------

  guarded "keep-out" {
    set upper_bottom 1e12
    set lower_top -1e12
    foreach pair $tiles {
      set box [[lindex $pair 1] getBBox]
      if {([$box yMin] + [$box yMax]) / 2 > $die_middle} {
        set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
      } else {
        set lower_top [expr {max($lower_top, [$box yMax])}]
      }
    }
    set axis [um [expr {($upper_bottom + $lower_top) / 2.0}]]
    set centre_x [expr {$keepout_xfrac * [um [$die dx]]}]

    set found [keepout_box $block $keepout_size]
    if {$found eq {}} {
      result "keep-out" 0 "no hard placement blockage of $keepout_size x $keepout_size um"
    } else {
      set x [um [expr {([$found xMin] + [$found xMax]) / 2.0}]]
      set y [um [expr {([$found yMin] + [$found yMax]) / 2.0}]]
      set placed_ok [expr {abs($x - $centre_x) <= $keepout_tolerance && abs($y - $axis) <= $keepout_tolerance}]
      result "keep-out place" $placed_ok \
        [format "centre (%.2f, %.2f) um, wanted (%.2f, %.2f) um within %.1f um" $x $y $centre_x $axis $keepout_tolerance]

      lassign [list [$found xMin] [$found yMin] [$found xMax] [$found yMax]] x0 y0 x1 y1
      set missing {}
      foreach layer $keepout_layers {
        set covered 0
        foreach obstruction [$block getObstructions] {
          set box [$obstruction getBBox]
          if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x0 && [$box yMin] <= $y0 &&
              [$box xMax] >= $x1 && [$box yMax] >= $y1} {
            set covered 1
          }
        }
        if {!$covered} { lappend missing $layer }
      }
      result "keep-out routing" [expr {[llength $missing] == 0}] \
        "routing blockages on $keepout_layers, missing: [expr {[llength $missing] ? $missing : "none"}]"

      set inside {}
      foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} { lappend inside [$inst getName] }
      }
      set rails 0
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
          foreach wire [$swire getWires] {
            if {[$wire isVia]} {
              set layer [[[$wire getBlockVia] getBottomLayer] getName]
            } else {
              set layer [[$wire getTechLayer] getName]
            }
            if {$layer in $keepout_layers && [overlaps $wire $x0 $y0 $x1 $y1]} { incr rails }
          }
        }
      }
      result "keep-out empty" [expr {[llength $inside] == 0 && $rails == 0}] \
        "[llength $inside] cells inside [lrange $inside 0 3], $rails supply shapes on $keepout_layers inside"
    }
  }

  # --------------------------------------------------------------------------
  # SRAMs
  # --------------------------------------------------------------------------

  guarded "SRAM orientation" {
    set wrong 0
    set count 0
    set rows {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
      incr count
      if {[$inst getOrient] ne $sram_orientation} { incr wrong }
      dict incr rows [[$inst getBBox] yMin]
    }
    set layout [lsort -integer [dict values $rows]]
    result "SRAM orientation" [expr {$count == 8 && $wrong == 0 && $layout eq {4 4}}] \
      "$count SRAMs in rows of [join $layout " and "], $wrong not $sram_orientation"
  }

  guarded "array SLVT share" {
    lassign [slvt_share $block] slvt cells share
    result "array SLVT share" [expr {$share <= $slvt_limit}] \
      [format "%d of %d top cells, %.1f %%, limit %.0f %%" $slvt $cells $share $slvt_limit]
  }

  guarded "array scan flops" {
    lassign [flop_counts $block] plain scan
    result "array scan flops" [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops"
  }
  bump_checks $block $bump_size $::env(POWER_SOURCES)
}

# ----------------------------------------------------------------------------
# Routed array
# ----------------------------------------------------------------------------

# The ECO splices wires and line-end patches into the routed array outside
# the router, so the keep-out is read again on the database of the views.
if {$level eq "routed"} {

  guarded "routed keep-out" {
    set found [keepout_box $block $keepout_size]
    if {$found eq {}} {
      error "no hard placement blockage of $keepout_size x $keepout_size um"
    }
    lassign [list [$found xMin] [$found yMin] [$found xMax] [$found yMax]] x0 y0 x1 y1

    set inside {}
    foreach inst [$block getInsts] {
      if {[overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} { lappend inside [$inst getName] }
    }

    # A via counts on its lower layer, whose enclosure is the lower one.
    set low_shapes {}
    set over_shapes 0
    set shapes 0
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
          set box [$shape cget -shape]
          incr shapes
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} { set via [[$box getVia] getTechVia] }
            if {$via eq "NULL"} { error "via of [$net getName] has no technology via" }
            set layer [[$via getBottomLayer] getName]
          } else {
            set layer [[$box getTechLayer] getName]
          }
          if {![overlaps $box $x0 $y0 $x1 $y1]} continue
          if {$layer in $keepout_layers} {
            lappend low_shapes "[$net getName]:$layer"
          } else {
            incr over_shapes
          }
        }
      }
    }
    if {$shapes == 0} {
      error "the database holds no signal wires"
    }

    set rails 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} {
            set layer [[[$wire getBlockVia] getBottomLayer] getName]
          } else {
            set layer [[$wire getTechLayer] getName]
          }
          if {$layer in $keepout_layers && [overlaps $wire $x0 $y0 $x1 $y1]} { incr rails }
        }
      }
    }
    result "routed keep-out" [expr {[llength $inside] == 0 && [llength $low_shapes] == 0 && $rails == 0}] \
      [format "%d cells, %d signal and %d supply shapes on %s inside, %d signal shapes above, %d read %s" \
        [llength $inside] [llength $low_shapes] $rails $keepout_layers $over_shapes $shapes \
        [lrange [concat $inside $low_shapes] 0 3]]
  }
  bump_checks $block $bump_size $::env(POWER_SOURCES)

  # The abstract obstructs M5 and up over the whole die. On M1 to M4 its
  # obstructions must cover exactly that area less the keep-out box: none
  # reaches into the box, none overlaps another, and their area is the
  # difference, so no opening is left elsewhere.
  guarded "LEF keep-out" {
    set found [keepout_box $block $keepout_size]
    if {$found eq {}} {
      error "no hard placement blockage of $keepout_size x $keepout_size um"
    }
    set box [list [um [$found xMin]] [um [$found yMin]] [um [$found xMax]] [um [$found yMax]]]
    set obstructions [lef_obstructions $::env(ARRAY_LEF)]
    set whole {}
    set faults {}
    foreach layer {M5 M6 M7 M8 M9} {
      if {![dict exists $obstructions $layer] || [llength [dict get $obstructions $layer]] != 1} {
        lappend faults "$layer not one rectangle"
        continue
      }
      set rect [lindex [dict get $obstructions $layer] 0]
      if {$whole eq {}} { set whole $rect }
      if {$rect ne $whole} { lappend faults "$layer differs from M5" }
    }
    if {$whole eq {}} {
      error "no obstruction on M5 to M9 in $::env(ARRAY_LEF)"
    }
    set expected [expr {[rect_area $whole] - [rect_area $box]}]
    foreach layer $keepout_layers {
      if {![dict exists $obstructions $layer]} {
        lappend faults "$layer has no obstruction"
        continue
      }
      set rects [dict get $obstructions $layer]
      set area 0.0
      set inside 0.0
      set overlap 0.0
      set beyond 0.0
      for {set i 0} {$i < [llength $rects]} {incr i} {
        set rect [lindex $rects $i]
        set area [expr {$area + [rect_area $rect]}]
        set inside [expr {$inside + [rect_overlap $rect $box]}]
        set beyond [expr {$beyond + [rect_area $rect] - [rect_overlap $rect $whole]}]
        for {set j [expr {$i + 1}]} {$j < [llength $rects]} {incr j} {
          set overlap [expr {$overlap + [rect_overlap $rect [lindex $rects $j]]}]
        }
      }
      if {$inside > 1e-6} { lappend faults [format "%s obstructs %.3f um2 of the box" $layer $inside] }
      if {$overlap > 1e-6 || $beyond > 1e-6} { lappend faults "$layer has overlapping or outlying rectangles" }
      if {abs($area - $inside - $expected) > 1e-3} {
        lappend faults [format "%s leaves %.3f um2 open outside the box" $layer [expr {$expected - ($area - $inside)}]]
      }
    }
    result "LEF keep-out" [expr {[llength $faults] == 0}] \
      [format "%s, box %.3f %.3f %.3f %.3f um open on %s, %s" [file tail $::env(ARRAY_LEF)] {*}$box \
        "[lindex $keepout_layers 0] to [lindex $keepout_layers end]" [expr {[llength $faults] ? [join $faults "; "] : "M5 to M9 whole"}]]
  }
}

puts "finished $level"
exit [expr {$failures ? 1 : 0}]
