# Clock tree balance, 900 MHz grade

# The tree builder balances gated branches against free ones coarsely. In release 1.1 the leaves
# below six port 3 entry gates reached their registers 18 to 29 ps before the tree's mean at SS,
# and they set its skew. Each leaf whose registers arrive more than LQ_TREE_EARLY before the
# registers' mean gets a buffer ahead of its driver, and the tree is measured again after each
# round. The mean is taken once, before any buffer, since the buffers raise it. Only delay is
# added, so late leaves and the insertion delay stay as they are.
#
# Needs: the constraints read with the tree built and parasitics estimated.

set lq_tree_early $::env(LQ_TREE_EARLY)
set lq_tree_cell $::env(LQ_TREE_CELL)
set block [ord::get_db_block]
set lq_tree_buffers 0

proc lq_tree_arrival { pin } {
    set value [get_property $pin arrival_max_rise]
    if { ![string is double -strict $value] || abs($value) > 1e6 } {
        return ""
    }
    return $value
}

set target ""
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement

    # Arrivals by leaf driver at the slow corner
    set sum 0.0
    set count 0
    set leaves [dict create]
    foreach clock_pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $clock_pin]
        set inst [$iterm getInst]
        if { [[$inst getMaster] isBlock] } {
            continue
        }
        set arrival [lq_tree_arrival $clock_pin]
        set drivers {}
        foreach driver [[$iterm getNet] getITerms] {
            if { [[$driver getMTerm] getIoType] eq "OUTPUT" } {
                lappend drivers [[$driver getInst] getName]
            }
        }
        if { $arrival eq "" || [string match lq_skew_buf* [lindex $drivers 0]] } {
            continue
        }
        set sum [expr { $sum + $arrival }]
        incr count
        dict lappend leaves [lindex $drivers 0] $arrival
    }
    if { $count == 0 } {
        error "tree balance: no register clock arrival"
    }
    set mean [expr { $sum / $count }]
    if { $target eq "" } {
        set target $mean
    }

    # Delay the early leaves
    set early {}
    dict for {driver arrivals} $leaves {
        set leaf_mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
        if { $leaf_mean < $target - $lq_tree_early } {
            lappend early [list $driver [expr { $target - $leaf_mean }]]
        }
    }
    puts [format "tree balance: round %d, registers' mean %.1f ps, %d of %d leaves more than %s ps before %.1f ps" \
        $round $mean [llength $early] [dict size $leaves] $lq_tree_early $target]
    if { [llength $early] == 0 } {
        break
    }
    foreach entry [lsort -real -decreasing -index 1 $early] {
        lassign $entry driver_name offset
        set driver [$block findInst $driver_name]
        set input ""
        foreach iterm [$driver getITerms] {
            set mterm [$iterm getMTerm]
            if { [$mterm getIoType] eq "INPUT" && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] in {A CLK}) } {
                set input $iterm
                break
            }
        }
        if { $input eq "" || [$input getNet] eq "NULL" } {
            error "tree balance: $driver_name has no clock input to delay"
        }
        set pin_name "$driver_name/[[$input getMTerm] getName]"
        puts [format "tree balance: %s %.1f ps early, buffer ahead of %s" $driver_name $offset $pin_name]
        lassign [$driver getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $lq_tree_cell -net [[$input getNet] getName] -load_pins [get_pins $pin_name] \
            -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
            -buffer_name lq_tree_buf_$lq_tree_buffers -net_name lq_tree_net_$lq_tree_buffers
        incr lq_tree_buffers
    }
    foreach net [$block getNets] {
        if { [string match lq_tree_net_* [$net getName]] } {
            $net setSigType CLOCK
        }
    }
}
puts "tree balance: $lq_tree_buffers buffers added"
