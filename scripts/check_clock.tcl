# Clock skew and insertion delay

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7

# An LVT tree with clock wires on M5 gave about 300 ps of insertion delay at 52,000 cells on
# ASAP7 (signoff help closing). No skew is specified for the block, so every sink is held to
# 5% of the 1,176 ps period. A speed grade gives its own limits in LQ_INSERTION_LIMIT and
# LQ_SKEW_LIMIT.
set insertion_limit 300.0
set skew_limit 58.8

proc fail_run {text} {
    puts "FAIL run: $text"
    puts "clock check: 0 passed, 1 failed (run)"
    exit 1
}

# Take the grade's limits
foreach {name variable} {LQ_INSERTION_LIMIT insertion_limit LQ_SKEW_LIMIT skew_limit} {
    if {![info exists ::env($name)]} {
        continue
    }
    set value $::env($name)
    if {![regexp {^[0-9]*\.?[0-9]+$} $value] || [scan $value %f number] != 1 || $number <= 0} {
        fail_run "$name must be a positive number of ps, not \"$value\""
    }
    set $variable $number
}

# Find the grade's functional constraints
set sdc_prefix [expr {[info exists ::env(LQ_SDC_PREFIX)] ? $::env(LQ_SDC_PREFIX) : ""}]
set sdc $root/constraints/${sdc_prefix}func.sdc
if {![file isfile $sdc]} {
    fail_run "$sdc does not exist"
}

# Read the corner's libraries, one corner a session
if {![info exists ::env(LQ_CORNER)] || $::env(LQ_CORNER) ni {ss tt ff}} {
    fail_run "set LQ_CORNER to ss, tt or ff"
}
set corner $::env(LQ_CORNER)
set tag [string toupper $corner]
set library_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach group [list AO_${flavour}_${tag}_nldm_211120.lib.gz INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                       OA_${flavour}_${tag}_nldm_211120.lib.gz SEQ_${flavour}_${tag}_nldm_220123.lib \
                       SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz] {
        lappend libraries $library_dir/asap7sc7p5t_$group
    }
}
# The macro has a typical view only, which stands in at every corner
lappend libraries $library_dir/fakeregfile_64x64.lib
puts "clock check: reading [llength $libraries] libraries for corner $tag"
foreach library $libraries {
    if {![file exists $library]} {
        fail_run "$library is missing"
    }
    read_liberty $library
}

# Read the database
if {![info exists ::env(LQ_ODB)] || ![file exists $::env(LQ_ODB)]} {
    fail_run "set LQ_ODB to a database with a clock tree"
}
puts "clock check: reading $::env(LQ_ODB)"
read_db $::env(LQ_ODB)

# Stop on a database without a tree
set clock_port [[ord::get_db_block] findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail_run "the database has no clk port"
}
set port_loads [llength [[$clock_port getNet] getITerms]]
if {$port_loads > 16} {
    fail_run "no clock tree: the clk port drives $port_loads pins directly"
}

# Read the functional constraints as sign-off does, with the tree built
unset -nocomplain ::env(LQ_SCAN_EN_FREE)
set ::clock_tree_built 1
puts "clock check: reading $sdc"
read_sdc $sdc
set_propagated_clock [all_clocks]

# Annotate parasitics
if {[info exists ::env(LQ_SPEF)] && $::env(LQ_SPEF) ne ""} {
    if {![file exists $::env(LQ_SPEF)]} {
        fail_run "$::env(LQ_SPEF) does not exist"
    }
    puts "clock check: reading parasitics from $::env(LQ_SPEF)"
    read_spef $::env(LQ_SPEF)
    set parasitics "parasitics from SPEF"
} else {
    puts "clock check: parasitics estimated from placement, with the flow's wire settings"
    source $root/flow/setup.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated"
}

# Sort the clock pins into macros and registers
set macro_pins {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            set cells [get_cells -quiet -filter "ref_name == [$master getName]"]
            if {[llength $cells]} {
                lappend macro_pins {*}[get_pins -of_objects $cells -filter "is_clock"]
            }
        }
    }
}
set macro_names {}
foreach pin $macro_pins {
    dict set macro_names [get_full_name $pin] 1
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $macro_names [get_full_name $pin]]} {
        lappend register_pins $pin
    }
}
puts "clock check: [llength $register_pins] register clock pins, [llength $macro_pins] macro clock pins"
if {![llength $register_pins] || ![llength $macro_pins]} {
    fail_run "found no register or no macro clock pins"
}

# Measure each pin's latency
# The latency of a pin is taken midway between its early and late arrival, so the 5% derates
# widen neither the skew nor the insertion delay.
proc latencies {pins} {
    set found {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            fail_run "no clock arrival at [get_full_name $pin]"
        }
        lappend found [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
    }
    return [lsort -real -index 0 $found]
}

set registers [latencies $register_pins]
set macros [latencies $macro_pins]
set all [lsort -real -index 0 [concat $registers $macros]]

# Report each group
set means {}
foreach {group times} [list registers $registers macros $macros "all sinks" $all] {
    set sum 0.0
    foreach entry $times {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $times]}]
    dict set means $group $mean
    set first [lindex $times 0]
    set last [lindex $times end]
    puts [format "clock check: %-9s %5d pins, latency %6.1f to %6.1f ps, mean %6.1f, skew %6.1f" \
        $group [llength $times] [lindex $first 0] [lindex $last 0] $mean [expr {[lindex $last 0] - [lindex $first 0]}]]
    if {$group ne "all sinks"} {
        foreach entry [lrange $times 0 2] {
            puts [format "    earliest %6.1f %s" {*}$entry]
        }
        foreach entry [lrange $times end-2 end] {
            puts [format "    latest   %6.1f %s" {*}$entry]
        }
    }
}
puts [format "clock check: macros' mean is %+.1f ps from the registers' mean" \
    [expr {[dict get $means macros] - [dict get $means registers]}]]

# Judge against the limits
set failed {}
set passed 0
proc judge {name value limit} {
    upvar failed failed passed passed corner corner parasitics parasitics
    if {$value <= $limit} {
        set verdict PASS
        incr passed
    } else {
        set verdict FAIL
        lappend failed $name
    }
    puts [format "%s %s at %s: %.1f ps, limit %.1f ps (%s)" $verdict $name $corner $value $limit $parasitics]
}
judge "insertion delay" [lindex $all end 0] $insertion_limit
judge "register skew" [expr {[lindex $registers end 0] - [lindex $registers 0 0]}] $skew_limit
judge "skew with macros" [expr {[lindex $all end 0] - [lindex $all 0 0]}] $skew_limit

puts "clock check: $passed passed, [llength $failed] failed[expr {[llength $failed] ? " ([join $failed {, }])" : ""}]"
exit [expr {[llength $failed] ? 1 : 0}]
