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

# Join each macro clock pin to the nearest net of the register tree
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set leaves [lq_register_leaf_nets $clock_net]
puts "Clock tree completion: [llength $leaves] register leaf nets"
if {![llength $leaves]} {
    error "no register leaf net found below the clock port"
}
foreach entry $::lq_macro_clock_pins {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach net $leaves {
        foreach driver [$net getITerms] {
            if {[[$driver getMTerm] getIoType] ne "OUTPUT"} {
                continue
            }
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    $iterm connect $best
    puts [format "Clock tree completion: %s/%s on %s, driver %.1f um away" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Rebuild the timing graph after the edits
# Reading the constraints on the edited netlist without it crashed in the timer.
estimate_parasitics -placement
report_worst_slack -max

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
