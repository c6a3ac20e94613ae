# Estimate against extraction, endpoint by endpoint

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
# Endpoints within this many ps of failing on the extraction are compared
set window 100.0

proc fail_run {text} {
    puts "FAIL run: $text"
    exit 1
}

# Check the session's settings
# LQ_RC names the layer file sourced over flow/setup.tcl, "kit" for none, or "extraction" for a
# session that times the extraction alone, with the port budgets taken on it as sign-off does.
# LQ_EXTRACTION_SLACKS, the file that such a session wrote, adds a second comparison.
foreach name {LQ_GRT_ODB LQ_SPEF LQ_RC LQ_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "set $name"
    }
}
foreach name {LQ_GRT_ODB LQ_SPEF} {
    if {![file isfile $::env($name)]} {
        fail_run "$::env($name) does not exist"
    }
}
if {$::env(LQ_RC) ni {kit extraction} && ![file isfile $::env(LQ_RC)]} {
    fail_run "$::env(LQ_RC) does not exist"
}
set work $::env(LQ_WORK)
file mkdir $work
set label $::env(LQ_RC)
if {$::env(LQ_RC) ni {kit extraction}} {
    set label [file tail [file dirname $::env(LQ_RC)]]/[file tail $::env(LQ_RC)]
}

# Read the slow corner's libraries, with the clock gate's falling arc mended
set library_dir $flow_home/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach group [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                       OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                       SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
        lappend libraries $library_dir/asap7sc7p5t_$group
    }
}
lappend libraries $library_dir/fakeregfile_64x64.lib
puts "rc endpoints: reading [llength $libraries] libraries for corner SS"
suppress_message STA 1212
foreach library $libraries {
    if {![file exists $library]} {
        fail_run "$library is missing"
    }
    if {[string match *_SEQ_* [file tail $library]]} {
        set file [open $library]
        set text [read $file]
        close $file
        if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
            fail_run "found no clock gate arc to mend in $library"
        }
        set library $work/mended_[file tail $library]
        set file [open $library w]
        puts -nonewline $file $text
        close $file
    }
    read_liberty $library
}

# Read the global-route database and the layer values
puts "rc endpoints: reading $::env(LQ_GRT_ODB), layer values: $label"
read_db $::env(LQ_GRT_ODB)
source $root/flow/setup.tcl
if {$::env(LQ_RC) ni {kit extraction}} {
    source $::env(LQ_RC)
}

proc slacks {pins} {
    set found {}
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            dict set found [get_full_name $pin] $slack
        }
    }
    return $found
}

proc percentile {sorted fraction} {
    lindex $sorted [expr {int(ceil($fraction * [llength $sorted])) - 1}]
}

# Compare the endpoints near failing on the extraction
proc compare {title estimate extraction file_name} {
    set file [open $::work/$file_name w]
    set errors {}
    dict for {pin slack} $extraction {
        if {$slack > $::window || ![dict exists $estimate $pin]} {
            continue
        }
        set error [expr {[dict get $estimate $pin] - $slack}]
        lappend errors $error
        puts $file "$pin\t[dict get $estimate $pin]\t$slack\t$error"
    }
    close $file
    set count [llength $errors]
    if {$count < 20} {
        fail_run "only $count endpoints within $::window ps of failing on the extraction"
    }
    set errors [lsort -real $errors]
    set mean [expr {[tcl::mathop::+ {*}$errors] / $count}]
    set square 0.0
    foreach error $errors {
        set square [expr {$square + ($error - $mean) ** 2}]
    }
    set sd [expr {sqrt($square / ($count - 1))}]
    set estimate_wns [tcl::mathfunc::min {*}[dict values $estimate]]
    set extraction_wns [tcl::mathfunc::min {*}[dict values $extraction]]
    puts [format "rc endpoints: %s: %d endpoints within %.0f ps, WNS estimate %.2f ps, extraction %.2f ps,\
        mean error %+.1f ps, sd %.1f ps, 95th %+.1f ps, 99th %+.1f ps, largest %+.1f ps" \
        $title $count $::window $estimate_wns $extraction_wns \
        $mean $sd [percentile $errors 0.95] [percentile $errors 0.99] [lindex $errors end]]
    puts "rc endpoints: wrote $::work/$file_name"
}

# Read the functional constraints on the session's parasitics
# The SDC takes its port budgets from the mean clock arrival on the parasitics read before it,
# as the repair after global routing does with the estimate and sign-off with the extraction.
unset -nocomplain ::env(LQ_SCAN_EN_FREE)
set ::clock_tree_built 1
if {$::env(LQ_RC) eq "extraction"} {
    read_spef $::env(LQ_SPEF)
} else {
    estimate_parasitics -global_routing
}
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
set endpoints [get_pins [all_registers -data_pins]]
puts "rc endpoints: [llength $endpoints] register data inputs"

# Time the extraction alone
if {$::env(LQ_RC) eq "extraction"} {
    read_spef $::env(LQ_SPEF)
    report_parasitic_annotation
    set file [open $work/extraction.tsv w]
    dict for {pin slack} [slacks $endpoints] {
        puts $file "$pin\t$slack"
    }
    close $file
    puts "rc endpoints: extraction with its own port budgets: worst setup slack\
        [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
    puts "rc endpoints: wrote $work/extraction.tsv"
    exit 0
}

# Time the estimate
estimate_parasitics -global_routing
set estimate [slacks $endpoints]
puts "rc endpoints: estimate: worst setup slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    [dict size $estimate] timed endpoints"

# Read the extraction over it
# The final database holds the closure stage's added cells, so the nets are matched by name and
# the SPEF's lines for cells that this database lacks are reported and skipped.
puts "rc endpoints: reading $::env(LQ_SPEF)"
read_spef $::env(LQ_SPEF)
report_parasitic_annotation
set extraction [slacks $endpoints]
puts "rc endpoints: extraction: worst setup slack [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    [dict size $extraction] timed endpoints"
compare "$label, same session" $estimate $extraction endpoints.tsv

# Compare with the extraction on its own port budgets
if {[info exists ::env(LQ_EXTRACTION_SLACKS)] && $::env(LQ_EXTRACTION_SLACKS) ne ""} {
    if {![file isfile $::env(LQ_EXTRACTION_SLACKS)]} {
        fail_run "$::env(LQ_EXTRACTION_SLACKS) does not exist"
    }
    set apart {}
    set file [open $::env(LQ_EXTRACTION_SLACKS)]
    foreach line [split [string trim [read $file]] "\n"] {
        lassign [split $line "\t"] pin slack
        if {![string is double -strict $slack]} {
            fail_run "$::env(LQ_EXTRACTION_SLACKS): can't read line: $line"
        }
        dict set apart $pin $slack
    }
    close $file
    compare "$label, sign-off's port budgets" $estimate $apart endpoints_signoff_budgets.tsv
}
