# Lugger-IQ pin placement

source [file join [file dirname [info script]] floorplan.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Edge of each port, by prefix
proc pin_edge { base } {
  switch -regexp -- $base {
    {^(res|opd|pay)_} { return east }
    {^disp_} { return north }
    {^(ldt|cfg)_|^rst_n$} { return west }
    {^(clk|scan_en|scan_in|scan_out)$} { return south }
  }
  return ""
}

# Split port names into field and bit
set edges [dict create east {} north {} west {} south {}]
set width [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  if { ![regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base bit] } {
    utl::error FLW 721 "cannot read port name $name"
  }
  set edge [pin_edge $base]
  if { $edge eq "" } {
    utl::error FLW 722 "port $name has no planned edge"
  }
  dict lappend edges $edge [list $name $base [expr {$bit eq "" ? 0 : $bit}]]
  dict incr width $base
}

# East: bit slices, bit 0 at the south
# Each pin sits in the slice of its bit within its bus. Inside a slice the pins go by pipe,
# so that a pipe's result, operands and payload bits stand together.
set lanes(res) [dict get $width res_valid]
set lanes(opd) [dict get $width pay_valid]
set lanes(pay) [dict get $width pay_valid]
set rank(res) 0
set rank(opd) 1
set rank(pay) 2
set keyed {}
foreach pin [dict get $edges east] {
  lassign $pin name base bit
  set group [lindex [split $base _] 0]
  set lane_width [expr {[dict get $width $base] / $lanes($group)}]
  set key [format "%03d %02d %d %s" [expr {$bit % $lane_width}] [expr {$bit / $lane_width}] \
    $rank($group) $base]
  lappend keyed [list $key $name]
}
set order(east) [lmap pin [lsort -index 0 $keyed] { lindex $pin 1 }]

# North: dispatch lanes west to east, ready in the middle
set lane_count [dict get $width disp_valid]
set keyed {}
foreach pin [dict get $edges north] {
  lassign $pin name base bit
  set field_width [dict get $width $base]
  if { $field_width % $lane_count == 0 } {
    set lane_width [expr {$field_width / $lane_count}]
    set key [format "%02d %s %04d" [expr {$bit / $lane_width}] $base [expr {$bit % $lane_width}]]
  } else {
    set key [format "%02d ~%s %04d" [expr {($lane_count - 1) / 2}] $base $bit]
  }
  lappend keyed [list $key $name]
}
set order(north) [lmap pin [lsort -index 0 $keyed] { lindex $pin 1 }]

# West: by name
set order(west) [lsort -dictionary [lmap pin [dict get $edges west] { lindex $pin 0 }]]

# South: scan chains west to east, clock and scan enable in the middle
set chain_count [dict get $width scan_in]
set keyed {}
foreach pin [dict get $edges south] {
  lassign $pin name base bit
  switch -- $base {
    scan_in { set key [format "%02d 0" $bit] }
    scan_out { set key [format "%02d 1" $bit] }
    default { set key [format "%02d 2 %s" [expr {$chain_count / 2 - 1}] $base] }
  }
  lappend keyed [list $key $name]
}
set order(south) [lmap pin [lsort -index 0 $keyed] { lindex $pin 1 }]

# Spans along each edge, in DBU
# Dispatch enters over the west part, which ends at the left macro column. The west pins
# are grouped about the middle of the edge, 1.08 um apart.
set macro_width 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set macro_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    break
  }
}
lassign [macro_columns $block $macro_width] left_x right_x
set halo [expr {round($::floorplan(macro_halo) * $dbu)}]
set span(east) [list [$core yMin] [$core yMax]]
set span(north) [list [$core xMin] [expr {$left_x - $halo}]]
set west_length [expr {[llength $order(west)] * round(1.08 * $dbu)}]
set west_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set span(west) [list [expr {$west_middle - $west_length / 2}] [expr {$west_middle + $west_length / 2}]]
set span(south) [list [$core xMin] [$core xMax]]

set layers(east) {M4 M6}
set layers(west) {M4 M6}
set layers(north) {M5 M7}
set layers(south) {M5 M7}

# Place each edge
# Pins alternate between the two layers, each centred on its nearest track, with the
# minimum-area length running in from the die edge.
foreach edge {east north west south} {
  set pins $order($edge)
  lassign $span($edge) low high
  set pitch [expr {double($high - $low) / [llength $pins]}]
  foreach layer_name $layers($edge) {
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    set origin($layer_name) [lindex $tracks 0]
    set step($layer_name) [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set last($layer_name) [lindex $tracks end]
    set used($layer_name) {}
    set pin_width($layer_name) [$layer getWidth]
    set pin_length($layer_name) [expr {2 * int(ceil([$layer getArea] / [$layer getWidth] * $dbu * $dbu / 2))}]
  }

  set index 0
  foreach name $pins {
    set layer_name [lindex $layers($edge) [expr {$index % 2}]]
    set target [expr {$low + ($index + 0.5) * $pitch}]
    set track [expr {round(($target - $origin($layer_name)) / double($step($layer_name)))}]
    set along [expr {$origin($layer_name) + $track * $step($layer_name)}]
    if { $along > $last($layer_name) || $track in $used($layer_name) } {
      utl::error FLW 723 "no free $layer_name track for $name"
    }
    lappend used($layer_name) $track
    set half [expr {$pin_length($layer_name) / 2.0}]
    switch -- $edge {
      east { set location [list [expr {[$die xMax] - $half}] $along] }
      west { set location [list [expr {[$die xMin] + $half}] $along] }
      north { set location [list $along [expr {[$die yMax] - $half}]] }
      south { set location [list $along [expr {[$die yMin] + $half}]] }
    }
    if { $edge in {east west} } {
      set size [list $pin_length($layer_name) $pin_width($layer_name)]
    } else {
      set size [list $pin_width($layer_name) $pin_length($layer_name)]
    }
    place_pin -pin_name $name -layer $layer_name \
      -location [lmap value $location { expr {double($value) / $dbu} }] \
      -pin_size [lmap value $size { expr {double($value) / $dbu} }]
    incr index
  }

  # Report the pitch against the tracks on the span
  set first_layer [lindex $layers($edge) 0]
  set second_layer [lindex $layers($edge) 1]
  puts [format "pins: %-5s %4d pins over %.2f um, pitch %.3f um (%.3f on each layer), %d %s and %d %s tracks" \
    $edge [llength $pins] [expr {double($high - $low) / $dbu}] [expr {$pitch / $dbu}] \
    [expr {2 * $pitch / $dbu}] [expr {($high - $low) / $step($first_layer)}] $first_layer \
    [expr {($high - $low) / $step($second_layer)}] $second_layer]
}
