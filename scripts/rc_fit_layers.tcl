# Global-route lengths per layer

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7
set worst_paths 300

proc fail_run {text} {
    puts "FAIL run: $text"
    exit 1
}

# Check the session's settings
foreach name {LQ_GRT_ODB LQ_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail_run "set $name"
    }
}
if {![file isfile $::env(LQ_GRT_ODB)]} {
    fail_run "$::env(LQ_GRT_ODB) does not exist"
}
set work $::env(LQ_WORK)
file mkdir $work

# Read the slow corner's libraries, with the clock gate's falling arc mended
# Sign-off reads the sequential libraries without the scan condition on the ICG's CLK to GCLK
# fall arc (scripts/hold_margin_report.tcl), so the same is done here.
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
puts "rc layers: reading [llength $libraries] libraries for corner SS"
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

# Read the global-route database
puts "rc layers: reading $::env(LQ_GRT_ODB)"
read_db $::env(LQ_GRT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set routing {}
set cuts {}
foreach layer [$tech getLayers] {
    switch [$layer getType] {
        ROUTING { if {[regexp {^M[1-9]$} [$layer getName]]} { lappend routing [$layer getName] } }
        CUT { if {[regexp {^V[1-9]$} [$layer getName]]} { lappend cuts [$layer getName] } }
    }
}
if {[llength $routing] < 7} {
    fail_run "the database has only [llength $routing] routing layers"
}
puts "rc layers: routing layers $routing, cut layers $cuts"

# Write each net's kind and pins
set nets_file [open $work/nets.tsv w]
set guided 0
foreach net [$block getNets] {
    set kind [$net getSigType]
    if {$kind in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getGuides]]} {
        incr guided
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]:[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    puts $nets_file "[$net getName]\t$kind\t[join [lsort $pins] { }]"
}
close $nets_file
puts "rc layers: $guided nets have global routes"
if {$guided < 1000} {
    fail_run "only $guided nets have global routes"
}

# Set one layer to unit RC and the rest to nearly nothing
# A layer's unit run gives each net's length on it in um (1 fF/um and 1 kohm/um), because the
# estimate is linear in the layer values. Zero is avoided because the kit shuns it on M1.
proc set_probe {on_layer via_scale} {
    foreach layer $::routing {
        if {$layer eq $on_layer} {
            set_layer_rc -layer $layer -resistance 1.0 -capacitance 1.0
        } else {
            set_layer_rc -layer $layer -resistance 1e-9 -capacitance 1e-9
        }
    }
    foreach {via ohms} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03 V7 8.20E-03 V8 6.30E-03} {
        set_layer_rc -via $via -resistance [expr {$via_scale ? $ohms : 1e-9}]
    }
}

# Estimate once per layer, then once with the kit's via values alone
foreach layer $routing {
    set_probe $layer 0
    estimate_parasitics -global_routing -spef_file $work/layer_$layer.spef
    puts "rc layers: wrote unit run for $layer"
}
set_probe none 1
estimate_parasitics -global_routing -spef_file $work/vias.spef
puts "rc layers: wrote via run"

# Estimate with the flow's own set-up
source $root/flow/setup.tcl
estimate_parasitics -global_routing -spef_file $work/kit.spef
puts "rc layers: wrote estimate with the kit's values"

# Time the kit's estimate in functional mode
unset -nocomplain ::env(LQ_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max

# List the nets on the worst setup paths
set listed [dict create]
set paths [find_timing_paths -path_delay max -group_path_count $worst_paths -endpoint_path_count 1 -sort_by_slack]
foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
        set net [$pin net]
        if {$net ne "NULL" && $net ne ""} {
            dict set listed [get_full_name $net] 1
        }
    }
}
set file [open $work/worst_nets.txt w]
puts $file [join [dict keys $listed] "\n"]
close $file
puts "rc layers: [dict size $listed] nets on the [llength $paths] worst setup paths"
puts "rc layers: done"
