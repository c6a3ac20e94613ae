# Synthesis cell report

set block [ord::get_db_block]
set counts [dict create cells 0 flops 0 gates 0 macros 0 LVT 0 RVT 0 SLVT 0]
set micron [$block getDbUnitsPerMicron]
set area 0.0
set unscannable {}

# Count cells by kind and threshold voltage
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    switch -glob $name {
        DFFHQN* { dict incr counts flops }
        ICG* { dict incr counts gates }
        DFF* - SDF* - DHL* - DLL* { lappend unscannable "[$inst getName] ($name)" }
    }
    switch -glob $name {
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
    }
}

# Write the report
set cells [dict get $counts cells]
set lines [list \
    "cells $cells" \
    "flops [dict get $counts flops]" \
    "clock_gates [dict get $counts gates]" \
    "macros [dict get $counts macros]" \
    [format "area_um2 %.1f" $area]]
foreach vt {LVT RVT SLVT} {
    lappend lines [format "%s %d %.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($cells, 1)}]]
}
set report [open $::env(REPORTS_DIR)/synth_cells.rpt w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]

# Stop on a flop without a scan twin
# Scan insertion swaps DFFHQN for SDFH, so any other register or latch would stay off the chains.
if {[llength $unscannable]} {
    puts [join [lrange $unscannable 0 19] "\n"]
    error "[llength $unscannable] registers have no scan twin"
}
