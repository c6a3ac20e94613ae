# Failing setup endpoints by group

# Read the inputs
# LQ_ODB names a database with a clock tree. LQ_SDC (default constraints/g900_func.sdc) and
# LQ_RC_FIT (default flow/g900/rc_fit.tcl) are optional; parasitics come from the global routes
# when the database has them, or from LQ_SPEF when it is given.
set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set ::env(PLATFORM_DIR) $flow_home/platforms/asap7

proc fail_run {text} {
    puts "FAIL run: $text"
    exit 1
}

foreach {name default} [list LQ_SDC $root/constraints/g900_func.sdc LQ_RC_FIT $root/flow/g900/rc_fit.tcl] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        set ::env($name) $default
    }
    if {![file exists $::env($name)]} {
        fail_run "$::env($name) does not exist"
    }
}
if {![info exists ::env(LQ_ODB)] || ![file exists $::env(LQ_ODB)]} {
    fail_run "set LQ_ODB to a database with a clock tree"
}

# Read the slow corner
set library_dir $flow_home/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
    foreach group [list AO_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                       OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib \
                       SIMPLE_${flavour}_SS_nldm_211120.lib.gz] {
        read_liberty $library_dir/asap7sc7p5t_$group
    }
}
read_liberty $library_dir/fakeregfile_64x64.lib
read_db $::env(LQ_ODB)

# Read the parasitics, then the constraints with the tree built, then the parasitics again
# The SDC takes the mean clock arrival from the parasitics read before it, as sign-off does, and
# times port loads only with parasitics read after it.
unset -nocomplain ::env(LQ_SCAN_EN_FREE)
set ::clock_tree_built 1
source $root/flow/setup.tcl
if {[info exists ::env(LQ_SPEF)] && $::env(LQ_SPEF) ne ""} {
    set parasitics "SPEF $::env(LQ_SPEF)"
    set annotate [list read_spef $::env(LQ_SPEF)]
} else {
    source $::env(LQ_RC_FIT)
    set parasitics "global routes with $::env(LQ_RC_FIT)"
    set annotate [list estimate_parasitics -global_routing]
}
{*}$annotate
read_sdc $::env(LQ_SDC)
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "reference register of the port budgets: $key"
}
set_propagated_clock [all_clocks]
{*}$annotate
puts "endpoint groups: [file tail $::env(LQ_ODB)], parasitics from $parasitics"

# Name the groups by their endpoints and start points
set ready [get_cells g_port*.u_port.*_ready*]
set counts [get_cells g_port*.u_port.*_count*]
set operands [get_cells u_operand.g_operand*.operand_q*]
set pending [get_cells u_regfile.g_bank*.pending_*]
set groups [list \
    "issue loop, to ready bits" [list -to $ready] \
    "issue loop, to wakeup counts" [list -to $counts] \
    "load tags" [list -from [get_ports ldt_*]] \
    "result to register file" [list -from [get_ports res_*] -to $pending] \
    "result to operand registers" [list -from [get_ports res_*] -to $operands] \
    "crossbar to operand buses" [list -to [get_ports {opd_* pay_*}]] \
    "all" {}]

# Count each group's failing endpoints
puts [format "%-30s %9s %10s %12s" group endpoints "worst ps" "total ps"]
foreach {group selection} $groups {
    set paths [find_timing_paths -path_delay max {*}$selection -slack_max 0 \
        -group_path_count 100000 -endpoint_path_count 1]
    set worst 0.0
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
    }
    puts [format "%-30s %9d %10.1f %12.1f" $group [llength $paths] $worst $total]
}
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} {
        continue
    }
    incr cells
    if {[string match *_SL $master]} {
        incr slvt
    }
}
puts [format "endpoint groups: %d of %d standard cells are SLVT, %.2f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts [format "wns_ps %.1f tns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
