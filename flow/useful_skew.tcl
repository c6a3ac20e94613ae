# Useful skew for early-clocked capture registers, after the tree and ahead of repair
#
# The first routed pass missed setup at SS on issue-loop paths that launch from a late branch of
# the tree and end at a register clocked about 60 ps earlier (run route_slvt_tree). Here each
# register whose setup slack is below LQ_SKEW_THRESHOLD, and whose own launch paths and hold
# checks can give up one buffer's delay, is moved behind a small buffer on its leaf net.
# A register is taken only if its clock arrives early enough that the buffer leaves it within
# the registers' present latency range, so insertion delay does not grow, and within
# lq_skew_window of the earliest register, so that the routed tree keeps the clock check's skew
# limit of 58.8 ps at SS. A buffer whose measured delay breaks that is taken back.
#
# Needs: the constraints read with the tree built, parasitics estimated, slow and fast corners.

set lq_skew_threshold $::env(LQ_SKEW_THRESHOLD)
set lq_skew_cell [expr { [info exists ::env(LQ_SKEW_CELL)] ? $::env(LQ_SKEW_CELL) : "BUFx2_ASAP7_75t_SL" }]
# Delay of the skew buffer on a few clock pins, as planned for the slacks; the measured delay is
# printed afterwards. The hold check counts the fast corner's part of it.
set lq_skew_delay_slow 26.0
set lq_skew_delay_fast 15.0
set lq_skew_hold_margin $::env(HOLD_SLACK_MARGIN)
set lq_skew_max_loads 8
# Late arrivals at the slow corner on the placement estimate, from the earliest register clock
# pin. The clock check takes the midpoint of early and late arrival on routed parasitics. In run
# mend_base4 the registers' spread grew from 55.1 ps on this estimate after the clock stage to
# 60.4 ps routed. Its four latest registers routed, three of them beyond 58.8 ps, were behind one
# skew buffer, and their late arrivals on the estimate were more than 54 ps after the earliest.
# Had the registers beyond 54 ps been left out, that tree's routed spread would have been 54.7 ps.
set lq_skew_window 54.0
set lq_skew_max_buffers 400

proc lq_skew_value { pin property } {
    set value [get_property $pin $property]
    if { ![string is double -strict $value] || abs($value) > 1e6 } {
        return ""
    }
    return $value
}

set block [ord::get_db_block]

# The registers' latency range at the slow corner
set lq_skew_latest -1e9
set lq_skew_earliest 1e9
foreach clock_pin [all_registers -clock_pins] {
    set late [lq_skew_value $clock_pin arrival_max_rise]
    if { $late ne "" && $late > $lq_skew_latest } {
        set lq_skew_latest $late
    }
    if { $late ne "" && $late < $lq_skew_earliest } {
        set lq_skew_earliest $late
    }
}
set lq_skew_limit [expr { min($lq_skew_latest, $lq_skew_earliest + $lq_skew_window) }]
puts [format "Useful skew: late arrivals %.1f to %.1f ps at the slow corner; a delayed register may reach %.1f ps" \
    $lq_skew_earliest $lq_skew_latest $lq_skew_limit]

# Choose the registers
set candidates [dict create]
set counts [dict create threshold 0 launch 0 hold 0 range 0 taken 0]
foreach db_inst [$block getInsts] {
    if { ![string match SDFH* [[$db_inst getMaster] getName]] } {
        continue
    }
    set name [$db_inst getName]
    set data_pins [get_pins -quiet $name/D]
    set capture ""
    foreach pin $data_pins {
        set slack [lq_skew_value $pin slack_max]
        if { $slack ne "" && ($capture eq "" || $slack < $capture) } {
            set capture $slack
        }
    }
    if { $capture eq "" || $capture >= $lq_skew_threshold } {
        continue
    }
    dict incr counts threshold
    set launch [lq_skew_value [get_pins $name/QN] slack_max]
    if { $launch eq "" || $launch < $capture + 2 * $lq_skew_delay_slow } {
        dict incr counts launch
        continue
    }
    set hold ""
    foreach pin [get_pins -quiet "$name/D $name/SI"] {
        set slack [lq_skew_value $pin slack_min]
        if { $slack ne "" && ($hold eq "" || $slack < $hold) } {
            set hold $slack
        }
    }
    if { $hold eq "" || $hold < $lq_skew_hold_margin + $lq_skew_delay_fast } {
        dict incr counts hold
        continue
    }
    set clock_pin [get_pins $name/CLK]
    set late [lq_skew_value $clock_pin arrival_max_rise]
    if { $late eq "" || $late + $lq_skew_delay_slow > $lq_skew_limit } {
        dict incr counts range
        continue
    }
    set net [[$db_inst findITerm CLK] getNet]
    dict lappend candidates [$net getName] [list $capture $name $late]
    dict incr counts taken
}
puts "Useful skew: [dict get $counts threshold] registers below $lq_skew_threshold ps of setup slack;\
  [dict get $counts launch] kept for their launch paths, [dict get $counts hold] for hold,\
  [dict get $counts range] for the latency range; [dict get $counts taken] taken"

# Put each leaf's chosen registers behind buffers, the worst first, at most a few pins a buffer
set buffers 0
set delayed {}
set arrivals_before [dict create]
foreach net_name [dict keys $candidates] {
    set entries [lsort -real -index 0 [dict get $candidates $net_name]]
    for { set first 0 } { $first < [llength $entries] && $buffers < $lq_skew_max_buffers } \
        { incr first $lq_skew_max_loads } {
        set group [lrange $entries $first [expr { $first + $lq_skew_max_loads - 1 }]]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach entry $group {
            set name [lindex $entry 1]
            lappend pins [get_pins $name/CLK]
            dict set arrivals_before $name [lindex $entry 2]
            lassign [[$block findInst $name] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            lappend delayed $name
        }
        set count [llength $group]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        insert_buffer -buffer_cell $lq_skew_cell -net $net_name -load_pins $pins \
            -location [list [expr { double($sum_x) / $count / $dbu }] [expr { double($sum_y) / $count / $dbu }]] \
            -buffer_name lq_skew_buf_$buffers -net_name lq_skew_net_$buffers
        incr buffers
    }
}
foreach net [$block getNets] {
    if { [string match lq_skew_net_* [$net getName]] } {
        $net setSigType CLOCK
    }
}

# Take back the buffers that delay a register beyond the limit
# The choice above plans each buffer at lq_skew_delay_slow, but a buffer's delay grows with its
# loads and wire. Each register's late arrival is measured with the buffers in place, and a
# buffer that puts any of its registers beyond lq_skew_limit is removed, its registers going back
# on the leaf net.
estimate_parasitics -placement
set taken_back 0
foreach inst [$block getInsts] {
    if { ![string match lq_skew_buf_* [$inst getName]] } {
        continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    set beyond 0
    foreach iterm [$output_net getITerms] {
        if { [$iterm isOutputSignal] } {
            continue
        }
        lappend loads $iterm
        set late [lq_skew_value [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        if { $late eq "" || $late > $lq_skew_limit } {
            set beyond 1
        }
    }
    if { !$beyond } {
        continue
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr taken_back
}
if { $taken_back } {
    estimate_parasitics -placement
}
puts "Useful skew: $taken_back buffers taken back for registers beyond [format %.1f $lq_skew_limit] ps"

# Report the added latency
set added 0.0
set kept 0
foreach name $delayed {
    set driver [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
    if { $driver eq "NULL" || ![string match lq_skew_buf_* [[$driver getInst] getName]] } {
        continue
    }
    set late [lq_skew_value [get_pins $name/CLK] arrival_max_rise]
    set added [expr { $added + $late - [dict get $arrivals_before $name] }]
    incr kept
}
if { $kept } {
    puts [format "Useful skew: %d registers behind %d buffers, %.1f ps added at the slow corner on average" \
        $kept [expr { $buffers - $taken_back }] [expr { $added / $kept }]]
} else {
    puts "Useful skew: no register delayed"
}
