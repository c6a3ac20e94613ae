# Worst paths by group, 900 MHz grade

source $::env(SCRIPTS_DIR)/util.tcl

# Load the slow corner and the functional constraints, with scan_en held
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(LQ_REPORT_DB)
read_db $::env(RESULTS_DIR)/$database
set stage [file rootname $database]

# Read the grade's constraints with scan_en held, and the tree's clocks once it is built
unset -nocomplain ::env(LQ_SCAN_EN_FREE)
set ::clock_tree_built [expr {$stage ne "3_place"}]
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(LQ_SDC_FILE)

# Estimate parasitics from the global routes, with the grade's layer fit, once they exist
if {$stage eq "5_1_grt"} {
    source $::env(LQ_RC_FIT)
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set folder $::env(REPORTS_DIR)/${stage}_paths
file mkdir $folder

# Name the path groups
set ready [get_cells g_port*.u_port.*_ready*]
set operands [get_cells u_operand.g_operand*.operand_q*]
set write_data [get_pins u_regfile.g_bank*.u_macro/wdata_in*]
set pending [get_cells u_regfile.g_bank*.pending_*]
set load_banks [get_cells u_grant.load_*_q*]
set operand_outputs [get_ports {opd_* pay_*}]
set scoreboard [get_cells u_scoreboard.ready_bit*]
set groups [list \
    issue_loop [list -from $ready -to $ready] \
    grant_scoreboard [list -from $ready -to $scoreboard] \
    late_result [list -from [get_ports res_data*] -to $operands] \
    load_tag [list -from [get_ports ldt_*] -to [concat $ready $load_banks]] \
    result_write [list -from [get_ports res_*] -to $pending] \
    pending_write [list -from $pending -to $write_data] \
    operand_bus [list -to $operand_outputs] \
    all {}]

# Report each group's worst paths and its worst slack
set summary [open $folder/summary.txt w]
puts $summary [format "%-17s %9s  %s" group slack_ps "worst path"]
foreach {group selection} $groups {
    puts "Reporting $group"
    report_checks -path_delay max {*}$selection -group_path_count 5 -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $folder/$group.rpt
    set path [lindex [find_timing_paths -path_delay max {*}$selection] 0]
    if {$path eq ""} {
        error "group $group has no timed path"
    }
    set line [format "%-17s %9.1f  %s -> %s" $group [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $summary $line
    puts $line
}

# Add the totals
set line [format "wns_ps %.1f tns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary $line
puts $line
close $summary
