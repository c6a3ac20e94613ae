# Useful skew after repair on a repaired global-route database, in a session of its own

# Load the repaired database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
proc lq_grt_report { step } {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    puts "probe: $step: [sta::endpoint_violation_count max] setup endpoints fail, [sta::endpoint_violation_count min] hold endpoints fail"
}
proc lq_grt_legalize { step } {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
}
source $::env(LQ_RC_FIT)
set ::clock_tree_built 1
read_sdc $::env(LQ_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
lq_grt_report "repaired database"
detailed_placement
set ::env(LQ_SKEW_THRESHOLD) 0
source $::env(LQ_GRADE_DIR)/useful_skew.tcl
lq_grt_legalize late_skew
estimate_parasitics -global_routing
lq_grt_report "late useful skew"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
lq_grt_legalize late_hold
estimate_parasitics -global_routing
lq_grt_report "late hold"
write_db $::env(LQ_PROBE_ODB)
