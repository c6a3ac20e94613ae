# Useful skew for early-clocked capture registers, 900 MHz grade
#
# As in the 850 MHz part, except that a register's scan input does not keep it off the skew
# buffers. A chain's hold path runs from the previous flop's output straight into the scan input,
# off every functional path, so hold repair buffers it there without slowing the setup path that
# the skew is for. At the grade's first clock stage, 1,129 of 1,527 candidates were kept for hold
# (run g900_first_trial).
#
# The first routed pass missed setup at SS on issue-loop paths that launch from a late branch of
# the tree and end at a register clocked about 60 ps earlier (run route_slvt_tree). Here each
# register whose setup slack is below LQ_SKEW_THRESHOLD, and whose own launch paths and hold
# checks can give up one buffer's delay, is moved behind a small buffer on its leaf net.
# A register is taken only if its clock arrives early enough that the buffer leaves it within
# the registers' present latency range, so insertion delay and skew do not grow.
#
# Needs: the constraints read with the tree built, parasitics estimated, slow and fast corners.

set lq_skew_threshold $::env(LQ_SKEW_THRESHOLD)
set lq_skew_cell [expr { [info exists ::env(LQ_SKEW_CELL)] ? $::env(LQ_SKEW_CELL) : "BUFx2_ASAP7_75t_SL" }]
# Delay of the skew buffer on a few clock pins, as planned for the slacks; the measured delay is
# printed afterwards. The hold check counts the fast corner's part of it. After the tree a buffer
# takes about six registers (27.8 ps measured at the slow corner, run g900_skew_scan). A caller
# that moves only one or two registers a buffer sets LQ_SKEW_DELAY_SLOW to what that load gives.
set lq_skew_delay_slow [expr { [info exists ::env(LQ_SKEW_DELAY_SLOW)] ? $::env(LQ_SKEW_DELAY_SLOW) : 26.0 }]
set lq_skew_delay_fast 15.0
set lq_skew_hold_margin $::env(HOLD_SLACK_MARGIN)
set lq_skew_max_loads [expr { [info exists ::env(LQ_SKEW_MAX_LOADS)] ? $::env(LQ_SKEW_MAX_LOADS) : 8 }]

# A register's offset, its delay behind the first skew buffer's input, stays below the tree's skew
# limit with room for the estimate's error. Stacked passes reached 61.0 ps in release 1.1.
set lq_skew_offset_limit $::env(LQ_SKEW_OFFSET_LIMIT)

# A register is kept for its launch paths unless they keep the capture's slack after the buffer,
# or, where the caller sets LQ_SKEW_LAUNCH_MARGIN, at least that margin
set lq_skew_launch_margin [expr { [info exists ::env(LQ_SKEW_LAUNCH_MARGIN)] ? $::env(LQ_SKEW_LAUNCH_MARGIN) : 1e9 }]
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
foreach clock_pin [all_registers -clock_pins] {
    set late [lq_skew_value $clock_pin arrival_max_rise]
    if { $late ne "" && $late > $lq_skew_latest } {
        set lq_skew_latest $late
    }
}

# Choose the registers
set candidates [dict create]
set counts [dict create threshold 0 launch 0 hold 0 range 0 offset 0 taken 0 scan 0]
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
    if { $launch eq "" || ($launch < $capture + 2 * $lq_skew_delay_slow
                           && $launch - $lq_skew_delay_slow < $lq_skew_launch_margin) } {
        dict incr counts launch
        continue
    }
    set hold ""
    foreach pin [get_pins -quiet $name/D] {
        set slack [lq_skew_value $pin slack_min]
        if { $slack ne "" && ($hold eq "" || $slack < $hold) } {
            set hold $slack
        }
    }
    if { $hold eq "" || $hold < $lq_skew_hold_margin + $lq_skew_delay_fast } {
        dict incr counts hold
        continue
    }
    set scan_hold [lq_skew_value [get_pins $name/SI] slack_min]
    if { $scan_hold ne "" && $scan_hold < $lq_skew_hold_margin + $lq_skew_delay_fast } {
        dict incr counts scan
    }
    set clock_pin [get_pins $name/CLK]
    set late [lq_skew_value $clock_pin arrival_max_rise]
    if { $late eq "" || $late + $lq_skew_delay_slow > $lq_skew_latest } {
        dict incr counts range
        continue
    }

    # Offset behind earlier skew buffers, from the first one's input
    set tree_sink [$db_inst findITerm CLK]
    while { true } {
        set driver ""
        foreach iterm [[$tree_sink getNet] getITerms] {
            if { [[$iterm getMTerm] getIoType] eq "OUTPUT" } {
                set driver [$iterm getInst]
            }
        }
        if { $driver eq "" || ![string match lq_skew_buf* [$driver getName]] } {
            break
        }
        set tree_sink [$driver findITerm A]
    }
    set offset 0.0
    if { [$tree_sink getInst] ne $db_inst } {
        set sink_arrival [lq_skew_value [get_pins [[$tree_sink getInst] getName]/A] arrival_max_rise]
        if { $sink_arrival eq "" } {
            dict incr counts offset
            continue
        }
        set offset [expr { $late - $sink_arrival }]
    }
    if { $offset + $lq_skew_delay_slow > $lq_skew_offset_limit } {
        dict incr counts offset
        continue
    }
    set net [[$db_inst findITerm CLK] getNet]
    dict lappend candidates [$net getName] [list $capture $name $late]
    dict incr counts taken
}
puts "Useful skew: [dict get $counts threshold] registers below $lq_skew_threshold ps of setup slack;\
  [dict get $counts launch] kept for their launch paths, [dict get $counts hold] for hold,\
  [dict get $counts range] for the latency range, [dict get $counts offset] for the offset limit;\
  [dict get $counts taken] taken,\
  [dict get $counts scan] of them with scan-input hold to repair"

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

# Report the added latency
estimate_parasitics -placement
set added 0.0
foreach name $delayed {
    set late [lq_skew_value [get_pins $name/CLK] arrival_max_rise]
    set added [expr { $added + $late - [dict get $arrivals_before $name] }]
}
if { [llength $delayed] } {
    puts [format "Useful skew: %d registers behind %d buffers, %.1f ps added at the slow corner on average" \
        [llength $delayed] $buffers [expr { $added / [llength $delayed] }]]
} else {
    puts "Useful skew: no register delayed"
}
