# Hold and transition margin for the production revision

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7

# Production revision limits
set hold_uncertainty 10
set data_transition 180
# The production script may add or move at most this share of the instances
set eco_share 0.03
set listed 20

proc fail_run {text} {
    puts "FAIL run: $text"
    puts "hold margin: 0 passed, 1 failed (run)"
    exit 1
}

# Check the session's settings
foreach {name values} {LQ_CORNER {ss ff} LQ_MODE {func shift}} {
    if {![info exists ::env($name)] || $::env($name) ni $values} {
        fail_run "set $name to one of: $values"
    }
}
set corner $::env(LQ_CORNER)
set mode $::env(LQ_MODE)

# Find the grade's constraints for the mode
set sdc_prefix [expr {[info exists ::env(LQ_SDC_PREFIX)] ? $::env(LQ_SDC_PREFIX) : ""}]
set sdc $root/constraints/${sdc_prefix}$mode.sdc
if {![file isfile $sdc]} {
    fail_run "$sdc does not exist"
}

set work [expr {[info exists ::env(LQ_WORK)] ? $::env(LQ_WORK) : "$root/build/hold_margin"}]
file mkdir $work

# Read the corner's libraries, with the clock gate's falling arc mended
# The kit conditions the ICG's CLK to GCLK fall arc on "(ENA) + (!ENA * SE)", and OpenSTA then
# passes no rising edge through a gate that scan_en holds open. In shift mode every register
# behind a gate would go unclocked and unchecked, so the sequential libraries are read from
# copies without that condition.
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
lappend libraries $library_dir/fakeregfile_64x64.lib
puts "hold margin: reading [llength $libraries] libraries for corner $tag, $mode mode"
foreach library $libraries {
    if {![file exists $library]} {
        fail_run "$library is missing"
    }
    if {[string match *_SEQ_* [file tail $library]]} {
        set file [open $library]
        set text [read $file]
        close $file
        set mends [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$mends == 0} {
            fail_run "found no clock gate arc to mend in $library"
        }
        set library $work/mended_[file tail $library]
        set file [open $library w]
        puts -nonewline $file $text
        close $file
    }
    read_liberty $library
}

# Read the database
if {![info exists ::env(LQ_ODB)] || ![file exists $::env(LQ_ODB)]} {
    fail_run "set LQ_ODB to a routed database"
}
puts "hold margin: reading $::env(LQ_ODB)"
read_db $::env(LQ_ODB)
set clock_port [[ord::get_db_block] findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail_run "the database has no clk port"
}
set tree [expr {[llength [[$clock_port getNet] getITerms]] <= 16}]
if {!$tree} {
    puts "hold margin: note: no clock tree, so the clocks stay ideal"
}

# Read the mode's constraints, then tighten them to the production limits
unset -nocomplain ::env(LQ_SCAN_EN_FREE)
set ::clock_tree_built $tree
read_sdc $sdc
if {$tree} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
set_max_transition $data_transition [current_design]

# Annotate parasitics
# Only extracted parasitics make a record. An estimate is allowed for trial runs on earlier
# databases, and every line then says so.
if {[info exists ::env(LQ_SPEF)] && $::env(LQ_SPEF) ne ""} {
    if {![file exists $::env(LQ_SPEF)]} {
        fail_run "$::env(LQ_SPEF) does not exist"
    }
    puts "hold margin: reading parasitics from $::env(LQ_SPEF)"
    read_spef $::env(LQ_SPEF)
    set parasitics "parasitics from SPEF"
} elseif {[info exists ::env(LQ_ESTIMATE)] && $::env(LQ_ESTIMATE) eq "1"} {
    puts "hold margin: parasitics estimated from placement (LQ_ESTIMATE=1), not a record"
    source $root/flow/setup.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated, not a record"
} else {
    fail_run "set LQ_SPEF to the database's parasitics, or LQ_ESTIMATE=1 for a trial estimate"
}
set where "$corner $mode, $parasitics"

# Count the instances that the production script may touch
set instances 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
        incr instances
    }
}
set allowance [expr {int($eco_share * $instances)}]

# Find the hold misses
puts "hold margin: timing hold at $hold_uncertainty ps of uncertainty"
report_worst_slack -min
set hold_misses [sta::endpoint_violation_count min]
set paths [find_timing_paths -path_delay min -group_path_count $listed -endpoint_path_count 1 -sort_by_slack \
    -slack_max 0]
puts "hold margin: $hold_misses endpoints fail hold ($where)"
set ranked {}
foreach path $paths {
    lappend ranked [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
        [get_full_name [get_property $path startpoint]]]
}
puts [format "    %9s  %s" slack_ps "endpoint (startpoint)"]
foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$listed - 1}]] {
    puts [format "    %9.1f  %s (%s)" {*}$entry]
}

# Find the data nets over the transition limit
# The clock network keeps its own 120 ps limit from the SDC and is left out here.
puts "hold margin: checking transition against $data_transition ps"
tee -variable slew_report -quiet "report_check_types -max_slew -violators -max_count 1000000"
set worst {}
set unread 0
foreach line [split $slew_report "\n"] {
    if {![regexp {\(VIOLATED\)} $line]} {
        continue
    }
    if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
        incr unread
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        incr unread
        continue
    }
    if {[sta::is_clock $pin]} {
        continue
    }
    set net [$pin net]
    set net_name [expr {$net eq "NULL" ? $name : [get_full_name $net]}]
    if {![dict exists $worst $net_name] || [lindex [dict get $worst $net_name] 0] < $slew} {
        dict set worst $net_name [list $slew $name]
    }
}
if {$unread} {
    fail_run "$unread lines of the transition report could not be read or named no pin"
}
set slow_nets [dict size $worst]
set ranked {}
dict for {net entry} $worst {
    lappend ranked [list {*}$entry $net]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
puts "hold margin: $slow_nets data nets over $data_transition ps ($where)"
puts [format "    %9s  %s" slew_ps "net (worst pin)"]
foreach entry [lrange $ranked 0 [expr {$listed - 1}]] {
    lassign $entry slew pin net
    puts [format "    %9.1f  %s (%s)" $slew $net $pin]
}

# Judge
# Every hold miss and every slow net needs at least one added or resized cell, so their sum is
# the least that the production script must touch.
set failed {}
set passed 0
if {$hold_misses == 0} {
    puts "PASS hold at $hold_uncertainty ps ($where): no endpoint fails"
    incr passed
} else {
    puts "FAIL hold at $hold_uncertainty ps ($where): $hold_misses endpoints fail"
    lappend failed hold
}
set needed [expr {$hold_misses + $slow_nets}]
if {$needed <= $allowance} {
    puts "PASS production allowance ($where): $hold_misses hold endpoints and $slow_nets nets over $data_transition ps,\
        $needed of $allowance instances (3% of $instances)"
    incr passed
} else {
    puts "FAIL production allowance ($where): $hold_misses hold endpoints and $slow_nets nets over $data_transition ps,\
        $needed of $allowance instances (3% of $instances)"
    lappend failed allowance
}
puts "hold margin: $passed passed, [llength $failed] failed[expr {[llength $failed] ? " ([join $failed {, }])" : ""}]"
exit [expr {[llength $failed] ? 1 : 0}]
