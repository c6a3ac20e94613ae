# Lugger-IQ outline

# Core size
# Cells, taps and macros took 9,175 um2 after placement (run place_outline), 9,600 after the
# clock tree and hold repair, and grow by about 3% more up to routing. For the utilization to
# stay within 47 +- 2 points from placement to the final database, the core needs 20,200 to
# 20,400 um2: 113.2 x 179.3 um at 1.6:1. The width is rounded to the 0.432 um grid of sites
# and M5 tracks, the height to the 2.16 um grid of rows and M4 tracks.
set ::floorplan(core_width) 113.184
set ::floorplan(core_height) 179.28
set ::floorplan(core_margin) 2.16
set ::floorplan(utilization) 0.47

# Macro columns
# Distances are from the die's east edge to the east face of the right copies, and across
# the routing channel between the two columns.
set ::floorplan(east_band) 22.0
set ::floorplan(channel) 10.0
set ::floorplan(macro_halo) 2.16
set ::floorplan(min_row) 14.0
set ::floorplan(tap_distance) 25.0

# Column x positions in DBU, west edges of the left and right copies
proc macro_columns { block macro_width } {
  set dbu [$block getDbUnitsPerMicron]
  set site [expr {round(0.054 * $dbu)}]
  set right_x [expr {[[$block getDieArea] xMax] - round(($::floorplan(east_band) + $macro_width) * $dbu)}]
  set right_x [expr {$right_x / $site * $site}]
  set left_x [expr {$right_x - round(($::floorplan(channel) + $macro_width) * $dbu)}]
  set left_x [expr {$left_x / $site * $site}]
  return [list $left_x $right_x]
}

# Check the grid
set site_width 0.054
set row_height 0.27
foreach {name grid} [list core_width 0.432 core_height 2.16 core_margin 2.16] {
  set steps [expr {$::floorplan($name) / $grid}]
  if { abs($steps - round($steps)) > 1e-6 } {
    utl::error FLW 701 "$name $::floorplan($name) is off its $grid um grid"
  }
}

# Set the outline before the flow initializes the floorplan
set block [ord::get_db_block]
if { [llength [$block getRows]] == 0 } {
  set margin $::floorplan(core_margin)
  set die_width [expr {$::floorplan(core_width) + 2 * $margin}]
  set die_height [expr {$::floorplan(core_height) + 2 * $margin}]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $::floorplan(core_width)}] [expr {$margin + $::floorplan(core_height)}]]
  puts "floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"

  # Estimate utilization with flops counted as their scan twins
  set dbu [$block getDbUnitsPerMicron]
  set db [ord::get_db]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { [regsub {^DFFHQN(x[0-9]+_)} $name {SDFH\1} twin_name] } {
      set twin [$db findMaster $twin_name]
      if { $twin ne "NULL" } {
        set master $twin
      }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if { [$master isBlock] } {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set rows [expr {int($::floorplan(core_height) / $row_height)}]
  set taps_per_row [expr {ceil($::floorplan(core_width) / $::floorplan(tap_distance)) + 1}]
  set tap_area [expr {$rows * $taps_per_row * 2 * $site_width * $row_height}]
  set core_area [expr {$::floorplan(core_width) * $::floorplan(core_height)}]
  set used [expr {$cell_area + $macro_area + $tap_area}]
  puts [format "floorplan: cells %.0f um2, macros %.0f um2, taps about %.0f um2" \
    $cell_area $macro_area $tap_area]
  puts [format "floorplan: estimated utilization %.1f%% of %.0f um2, target %.0f%% needs %.0f um2" \
    [expr {100.0 * $used / $core_area}] $core_area [expr {100 * $::floorplan(utilization)}] \
    [expr {$used / $::floorplan(utilization)}]]
}
