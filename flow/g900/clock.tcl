# Clock tree completion: macros, constraints and repair, 900 MHz grade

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

# Give each macro a clock buffer of its own on the register tree
# The buffer is fed from the net that feeds the nearest leaf buffer, one level above the leaves,
# so that its output arrives with the leaves and its load stays off the registers' leaves.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set leaves [lq_register_leaf_nets $clock_net]
puts "Clock tree completion: [llength $leaves] register leaf nets"
if {![llength $leaves]} {
    error "no register leaf net found below the clock port"
}
set leaf_drivers {}
foreach net $leaves {
    foreach driver [$net getITerms] {
        if {[[$driver getMTerm] getIoType] eq "OUTPUT"} {
            lappend leaf_drivers [$driver getInst]
        }
    }
}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set macros [dict create]
foreach entry $::lq_macro_clock_pins {
    set iterm [lindex $entry 0]
    dict lappend macros [[$iterm getInst] getName] $iterm
}
set index 0
dict for {name iterms} $macros {
    lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
    set best ""
    foreach driver $leaf_drivers {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $driver $distance]
        }
    }
    set feed [[[lindex $best 0] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    puts [format "Clock tree completion: %s clocked by %s from %s" $name [$buffer getName] [$feed getName]]
    incr index
}
global_connect
detailed_placement

# Take the spare buffers out while the chains are reordered
# The reorder removes every buffer without loads, which a spare buffer is by design, so each
# one is put back afterwards in its place and on its tie.
set spare_buffers {}
foreach inst [$block getInsts] {
    if {[string match spare_*_buf [$inst getName]]} {
        set tie [[$inst findITerm A] getNet]
        lappend spare_buffers [list [$inst getName] [$inst getMaster] [$inst getLocation] [$inst getOrient] $tie]
        $tie setDoNotTouch 0
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}

# Reorder the scan chains by clock leaf
source $::env(PROJECT_DIR)/flow/scan_reorder.tcl

# Put the spare buffers back
foreach entry $spare_buffers {
    lassign $entry name master location orient tie
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $tie
}
global_connect
foreach entry $spare_buffers {
    [$block findInst [lindex $entry 0]] setDoNotTouch 1
    [lindex $entry 4] setDoNotTouch 1
}
puts "Clock tree completion: [llength $spare_buffers] spare buffers put back"
source $::env(LQ_GRADE_DIR)/spare_supplies.tcl

# Read the constraints again with the tree built
# Port budgets now count from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_sdc $::env(LQ_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Balance the early leaves, then take the port budgets' reference again
source $::env(LQ_GRADE_DIR)/tree_balance.tcl
detailed_placement
read_sdc $::env(LQ_SDC_FILE)
estimate_parasitics -placement
report_clock_skew

# Useful skew for early-clocked capture registers, then the hold census before repair
source $::env(LQ_GRADE_DIR)/useful_skew.tcl
source $::env(PROJECT_DIR)/flow/hold_census.tcl
if {[catch {lq_hold_census "before repair" $::env(HOLD_SLACK_MARGIN)} message]} {
    puts "Hold census before repair: not made ($message)"
}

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
