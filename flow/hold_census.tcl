# Census of the endpoints that fail hold at the repair margin, by kind of path
#
# Prints how many endpoints fail hold by more than the margin, sorted by where the path starts
# (an input port, a register on the free tree, a register behind a clock gate) and where it ends
# (a scan input, a data input, a macro pin), with the total shortfall of each kind. The clock
# stage prints it before repair, so that the cause of the hold buffers can be read from the log.

proc lq_hold_census { step margin } {
    set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $margin]
    set kinds [dict create]
    foreach path $paths {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        set slack [get_property $path slack]
        set end_name [get_full_name $end]
        if { [get_property $start is_port] } {
            set from port
        } else {
            set from register
        }
        if { [string match */SI $end_name] } {
            set to scan_in
        } elseif { [get_property $end is_port] } {
            set to port
        } elseif { [regexp {u_macro/} $end_name] } {
            set to macro
        } else {
            set to data
        }
        set key "$from -> $to"
        if { ![dict exists $kinds $key] } {
            dict set kinds $key [list 0 0.0]
        }
        lassign [dict get $kinds $key] count shortfall
        dict set kinds $key [list [expr { $count + 1 }] [expr { $shortfall + $margin - $slack }]]
    }
    puts "Hold census $step: [llength $paths] endpoints below $margin ps of hold slack"
    dict for {key value} $kinds {
        lassign $value count shortfall
        puts [format "  %-22s %6d endpoints, shortfall %9.1f ps in all" $key $count $shortfall]
    }
}
