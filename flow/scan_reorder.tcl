# Scan chain order by clock leaf

# Reorder each chain so that flops on one leaf of the clock tree follow each other
# The chains were stitched by location before the tree existed. After the first clock tree,
# no shift hop between two flops of one leaf net needed a hold buffer, while about half of
# the hops between leaves needed one or more (2,174 buffers in all). Each chain keeps its
# flops and its ends.

# Find the flop or port reached from a net through buffers
proc lq_scan_next { net } {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $iterm]
        } elseif {[string match BUF* $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                set below [lq_scan_next [$output getNet]]
                if {[llength $below]} {
                    lappend found {*}$below
                } else {
                    lappend found [list buffer $inst $iterm]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend found [list port $bterm {}]
        }
    }
    return $found
}

# Tell whether every load below a net is a buffer towards a scan_out port, or the port itself
proc lq_scan_only_exit { net } {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ![lq_scan_only_exit $output]} {
            return 0
        }
    }
    foreach bterm [$net getBTerms] {
        if {![string match {scan_out*} [$bterm getName]]} {
            return 0
        }
    }
    return 1
}

# Find the input of the first buffer after a net that leads to a scan_out port and drives
# nothing else below it
# That input is moved to the new last flop. Repair can hang functional loads on a buffer of the
# old last flop's path to the port (run mend_base2: load_slew buffers after the QN of
# g_port[0].u_port.entry_payload[193] fed XNOR gates and scan_out[3]); moving such a buffer
# moved those loads to another flop, and equivalence failed on g_port[0].u_port.right_ready[8].
# A buffer with other loads below it is passed, and the search goes on after it.
proc lq_scan_exit { net } {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set reaches_port 0
        foreach bterm [$output getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                set reaches_port 1
            }
        }
        set below [lq_scan_exit $output]
        if {!$reaches_port && $below eq ""} {
            continue
        }
        if {[lq_scan_only_exit $output]} {
            return $iterm
        }
        if {$below eq ""} {
            error "the net of [$inst getName]'s output drives a scan_out port and other loads"
        }
        return $below
    }
    return ""
}

set block [ord::get_db_block]
set reorder_reach [expr {10 * [$block getDbUnitsPerMicron]}]
set total_hops 0
set total_crossings_before 0
set total_crossings_after 0
foreach bterm [lsort -dictionary [lmap port [$block getBTerms] {
    expr {[string match {scan_in\[*} [$port getName]] ? [$port getName] : [continue]}
}]] {
    set chain [regsub {scan_in\[([0-9]+)\]} $bterm {\1}]

    # Walk the chain from its input
    set net [[$block findBTerm $bterm] getNet]
    set first_net ""
    set flops {}
    while {1} {
        set next [lq_scan_next $net]
        set flop_steps [lsearch -all -inline -index 0 $next flop]
        if {[llength $flop_steps] == 0} {
            break
        }
        if {[llength $flop_steps] != 1} {
            error "scan chain $chain forks after [llength $flops] flops"
        }
        lassign [lindex $flop_steps 0] kind inst iterm
        if {$first_net eq ""} {
            set first_net [$iterm getNet]
        }
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    set exit_pin [lq_scan_exit $net]
    if {$exit_pin eq "" || [llength $flops] == 0} {
        error "scan chain $chain does not reach scan_out\[$chain\]"
    }

    # Walk the old chain, taking a nearby flop of the same leaf first
    # From each flop the next one is the nearest unused flop on the same leaf within reach,
    # or else the first unused flop of the old order. The reach bounds the added wire, since
    # each shift hop also loads a functional QN net.
    set remaining [dict create]
    set index 0
    foreach inst $flops {
        lassign [$inst getLocation] x y
        dict set remaining $index [list $inst $x $y [[$inst findITerm CLK] getNet]]
        incr index
    }
    set current [dict get $remaining 0]
    dict unset remaining 0
    set order [list [lindex $current 0]]
    while {[dict size $remaining]} {
        lassign $current inst x y leaf
        set best ""
        set best_distance $reorder_reach
        dict for {key entry} $remaining {
            if {[lindex $entry 3] ne $leaf} {
                continue
            }
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance <= $best_distance} {
                set best $key
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            set best [lindex [dict keys $remaining] 0]
        }
        set current [dict get $remaining $best]
        dict unset remaining $best
        lappend order [lindex $current 0]
    }

    # Count the hops between leaves before and after
    set before 0
    set after 0
    for {set i 1} {$i < [llength $flops]} {incr i} {
        set previous [[[lindex $flops [expr {$i - 1}]] findITerm CLK] getNet]
        if {[[[lindex $flops $i] findITerm CLK] getNet] ne $previous} {
            incr before
        }
        set previous [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]
        if {[[[lindex $order $i] findITerm CLK] getNet] ne $previous} {
            incr after
        }
    }

    # Stitch the new order
    set link $first_net
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $link
        set link [[$inst findITerm QN] getNet]
    }
    $exit_pin disconnect
    $exit_pin connect $link

    puts [format "scan reorder: chain %2d, %4d flops, %3d leaf changes before, %3d after" \
        $chain [llength $order] $before $after]
    incr total_hops [expr {[llength $order] - 1}]
    incr total_crossings_before $before
    incr total_crossings_after $after
}
puts "scan reorder: $total_hops hops, $total_crossings_before between leaves before, $total_crossings_after after"

# Remove buffers left without loads
# The timer's own commands keep the timing graph in step with the database.
set removed 1
set removed_total 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL" && [$input getSigType] eq "CLOCK"} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
            set output_name [expr {$output eq "NULL" ? "" : [$output getName]}]
            delete_instance [get_cells [$inst getName]]
            if {$output_name ne "" && [llength [[$block findNet $output_name] getITerms]] == 0} {
                delete_net [get_nets $output_name]
            }
            incr removed
            incr removed_total
        }
    }
}
puts "scan reorder: removed $removed_total buffers left without loads"
