# Register file macro placement

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the bank copies
set columns [dict create left {} right {}]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if { ![regexp {g_bank\[([0-9]+)\]\.u_(left|right)\.u_macro$} $name -> bank side] } {
    utl::error FLW 711 "macro $name is not a bank copy"
  }
  dict set columns $side $bank $inst
}
foreach side {left right} {
  if { [lsort -integer [dict keys [dict get $columns $side]]] ne {0 1 2 3} } {
    utl::error FLW 712 "the $side column needs banks 0 to 3"
  }
}
set master [[dict get $columns right 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# Check that the pins face west before mirroring
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [[$mterm getBBox] xMax] > [$master getWidth] / 2 } {
    utl::error FLW 713 "[$master getName] pin [$mterm getName] is not on the west edge"
  }
}

# Column positions
# The right copies stand east_band from the die's east edge and the left copies one
# channel further west. Both are mirrored (MY) so that their pins face east.
lassign [macro_columns $block $macro_width] left_x right_x

# Bank rows, bank 0 at the south
# Banks are spread evenly over the core height, on the 2.16 um grid of rows and M4 tracks.
set grid [expr {round(2.16 * $dbu)}]
set core_height [$core dy]
set gap [expr {($core_height - 4 * $macro_height * $dbu) / 4.0}]
foreach bank {0 1 2 3} {
  set y [expr {[$core yMin] + $gap / 2 + $bank * ($macro_height * $dbu + $gap)}]
  set bank_y($bank) [expr {int(round($y / $grid)) * $grid}]
}

# Place the copies
foreach side {left right} {
  set x [expr {$side eq "left" ? $left_x : $right_x}]
  foreach bank {0 1 2 3} {
    set inst [dict get $columns $side $bank]
    place_macro -macro_name [$inst getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($bank_y($bank)) / $dbu}]] \
      -orientation MY
    set box [$inst getBBox]
    puts [format "macros: bank %d %-5s at (%.3f, %.3f) %s" $bank $side \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
  }
}

# Block the channel beside each bank
# Rows in the channel would be shorter than min_row once the halos are cut, so the channel
# beside each bank is kept for routing only. Rows between the banks run across it.
foreach bank {0 1 2 3} {
  set left_box [[dict get $columns left $bank] getBBox]
  set right_box [[dict get $columns right $bank] getBBox]
  odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]
  puts [format "macros: bank %d channel blockage %.3f to %.3f um, %.3f um wide" $bank \
    [expr {double([$left_box xMax]) / $dbu}] [expr {double([$right_box xMin]) / $dbu}] \
    [expr {double([$right_box xMin] - [$left_box xMax]) / $dbu}]]
}
