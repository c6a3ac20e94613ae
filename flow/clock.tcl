# Clock tree completion: macros, constraints and repair

# List the nets of the register tree
# Walk from the clock port through the tree's buffers and inverters, not through clock gates,
# and keep each net that reaches a register's clock pin.
proc lq_register_leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } elseif {[regexp {^(DFF|SDF)} $master]} {
                if {[lsearch -exact $leaves $net] < 0} {
                    lappend leaves $net
                }
            }
        }
    }
    return $leaves
}

# Time the built tree
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Join each macro clock pin to the earliest nearby net of the register tree
# The macro pins add load and wire to a leaf, so of the leaves whose driver lies within
# reach, the one with the earliest arrival at its driver is taken.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {30 * $dbu}]
set clock_net [[$block findBTerm clk] getNet]
set leaves [lq_register_leaf_nets $clock_net]
puts "Clock tree completion: [llength $leaves] register leaf nets"
if {![llength $leaves]} {
    error "no register leaf net found below the clock port"
}
set drivers {}
foreach net $leaves {
    foreach driver [$net getITerms] {
        if {[[$driver getMTerm] getIoType] ne "OUTPUT"} {
            continue
        }
        set pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set arrival [expr {[llength $pin] ? [get_property $pin arrival_max_rise] : 1e9}]
        lassign [[$driver getInst] getLocation] x y
        lappend drivers [list $net $x $y $arrival]
    }
}
foreach entry $::lq_macro_clock_pins {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach driver $drivers {
        lassign $driver net x y arrival
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance > $reach} {
            continue
        }
        if {$best eq "" || $arrival < [lindex $best 1]} {
            set best [list $net $arrival $distance]
        }
    }
    if {$best eq ""} {
        error "no register leaf within 30 um of [[$iterm getInst] getName]"
    }
    lassign $best net arrival distance
    $iterm connect $net
    puts [format "Clock tree completion: %s/%s on %s, driver %.1f um away, arriving at %.1f ps" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName] \
        [expr {$distance / double($dbu)}] $arrival]
}

# Reorder the scan chains by clock leaf
source $::env(PROJECT_DIR)/flow/scan_reorder.tcl

# Read the constraints again with the tree built
# Port budgets now count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(LQ_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair transitions, then setup and hold, against the propagated clocks
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min

# Connect the supply pins of the cells added since the power grid
global_connect
