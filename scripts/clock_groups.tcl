# Clock latency by sink group

# Read the inputs
# LQ_CORNER (ss, tt or ff) and LQ_ODB are needed, and LQ_SPEF is optional; without it the
# parasitics are estimated from placement with the flow's wire settings. LQ_SDC_PREFIX picks
# a speed grade's constraints (g900_ reads constraints/g900_func.sdc).
set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7

proc fail_run {text} {
    puts "FAIL run: $text"
    exit 1
}

# Find the grade's functional constraints
set sdc_prefix [expr {[info exists ::env(LQ_SDC_PREFIX)] ? $::env(LQ_SDC_PREFIX) : ""}]
set sdc $root/constraints/${sdc_prefix}func.sdc
if {![file isfile $sdc]} {
    fail_run "$sdc does not exist"
}

# Read the corner's libraries
if {![info exists ::env(LQ_CORNER)] || $::env(LQ_CORNER) ni {ss tt ff}} {
    fail_run "set LQ_CORNER to ss, tt or ff"
}
set tag [string toupper $::env(LQ_CORNER)]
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
foreach library $libraries {
    if {![file exists $library]} {
        fail_run "$library is missing"
    }
    read_liberty $library
}
if {![info exists ::env(LQ_ODB)] || ![file exists $::env(LQ_ODB)]} {
    fail_run "set LQ_ODB to a database with a clock tree"
}
read_db $::env(LQ_ODB)
set block [ord::get_db_block]

# Functional constraints as sign-off reads them, with the tree built
unset -nocomplain ::env(LQ_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(LQ_SPEF)] && $::env(LQ_SPEF) ne ""} {
    if {![file exists $::env(LQ_SPEF)]} {
        fail_run "$::env(LQ_SPEF) does not exist"
    }
    read_spef $::env(LQ_SPEF)
    set parasitics "SPEF $::env(LQ_SPEF)"
} else {
    source $root/flow/setup.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Walk the tree from the clock port and sort each sink into its group
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    fail_run "the database has no clk port"
}
set port_loads [llength [[$clock_port getNet] getITerms]]
if {$port_loads > 16} {
    fail_run "no clock tree: the clk port drives $port_loads pins directly"
}
set groups [dict create entry_gated {} operand_gated {} free {} macros {}]
set queue [list [list [$clock_port getNet] ""]]
set seen [dict create]
while {[llength $queue]} {
    lassign [lindex $queue 0] net gate
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock]} {
            dict lappend groups macros $name/[[$iterm getMTerm] getName]
        } elseif {[regexp {^ICG} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $name]
                }
            }
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $gate]
                }
            }
        } elseif {[regexp {^(DFF|SDF)} [$master getName]]} {
            if {$gate eq ""} {
                set group free
            } elseif {[string match *g_entry* $gate]} {
                set group entry_gated
            } else {
                set group operand_gated
            }
            dict lappend groups $group $name/[[$iterm getMTerm] getName]
        }
    }
}

# Latency of each group: midway between early and late arrival, as the clock check takes it
puts "clock groups: corner $tag, parasitics $parasitics"
puts [format "%-14s %6s %8s %8s %8s %8s" group sinks "mean ps" "min ps" "max ps" "spread"]
dict for {group pins} $groups {
    if {![llength $pins]} {
        fail_run "group $group has no sinks"
    }
    set values {}
    foreach name $pins {
        set pin [get_pins $name]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            fail_run "no clock arrival at $name"
        }
        lappend values [expr {($early + $late) / 2.0}]
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    puts [format "%-14s %6d %8.1f %8.1f %8.1f %8.1f" $group [llength $values] [expr {$sum / [llength $values]}] \
        [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
