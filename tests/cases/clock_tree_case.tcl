# Bad clock trees for the grade's clock check

foreach name {LQ_ODB LQ_CASE LQ_CASE_ODB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock case: set $name"
    }
}
puts "clock case: reading $::env(LQ_ODB)"
read_db $::env(LQ_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc register_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return {}
        }
        lappend loads $iterm
    }
    return $loads
}

# Put loads behind a new skew buffer named as the flow names them
# Plain odb edits, so that no legalizer runs. The check estimates parasitics from placement, and
# the new cells may overlap others.
proc add_skew_buffer {name cell input_net loads} {
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create [ord::get_db_block] $master lq_skew_buf_$name]
    set net [odb::dbNet_create [ord::get_db_block] lq_skew_net_$name]
    $net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        $iterm disconnect
        $iterm connect $net
    }
    $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    return $net
}

# Find the first register leaf with no skew buffer
set leaf ""
foreach net [lsort -dictionary [lmap net [$block getNets] {$net getName}]] {
    if {[regexp {^clknet_leaf_[0-9]+_clk_regs$} $net] && [llength [register_loads [$block findNet $net]]] >= 8} {
        set leaf [$block findNet $net]
        break
    }
}
if {$leaf eq ""} {
    error "clock case: no register leaf without skew buffers"
}
set registers [register_loads $leaf]

# Free the tree for the edit
# The flow sets dont_touch on the clock tree, and odb then refuses to move its pins.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

switch $::env(LQ_CASE) {
    early_leaf {
        # Feed the leaf from two tree levels higher up, and skew every register on it
        set driver [[$leaf getFirstOutput] getInst]
        set parent [[$driver findITerm A] getNet]
        set higher [[[[$parent getFirstOutput] getInst] findITerm A] getNet]
        set higher [[[[$higher getFirstOutput] getInst] findITerm A] getNet]
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $higher
        puts "clock case: [$leaf getName] moved from [$parent getName] to [$higher getName]"
        for {set first 0} {$first < [llength $registers]} {incr first 8} {
            set group [lrange $registers $first [expr {$first + 7}]]
            set index [expr {$first / 8}]
            set net $leaf
            foreach stage {0 1 2} {
                set net [add_skew_buffer case_early_${index}_$stage BUFx2_ASAP7_75t_SL $net $group]
            }
            puts "clock case: [llength $group] registers behind lq_skew_buf_case_early_${index}_0 to _2"
        }
    }
    offset {
        # Stack skew buffers before one register, as repeated late passes can
        set register [lindex $registers 0]
        set net $leaf
        for {set index 0} {$index < 8} {incr index} {
            set net [add_skew_buffer case_offset_$index BUFx2_ASAP7_75t_SL $net [list $register]]
        }
        puts "clock case: [[$register getInst] getName] behind 8 stacked skew buffers on [$leaf getName]"
    }
    default {
        error "clock case: LQ_CASE must be early_leaf or offset"
    }
}

write_db $::env(LQ_CASE_ODB)
puts "clock case: wrote $::env(LQ_CASE_ODB)"
