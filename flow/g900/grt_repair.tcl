# Repair after global routing for the 900 MHz grade
#
# The stock repair at this stage (skipped by SKIP_INCREMENTAL_REPAIR) times the constraints that
# the clock stage wrote, whose port budgets count from the register that was nearest the mean
# clock arrival on the placement estimate. Sign-off picks that register again on its own
# parasitics. Here the constraints are read again with the tree built, so that the budgets
# follow the global-route estimate, and setup is repaired with LQ_GRT_SETUP_MARGIN, which covers
# the part of the extraction's error that the layer fit leaves (LQ_RC_FIT).

foreach name {LQ_SDC_FILE LQ_RC_FIT LQ_GRT_SETUP_MARGIN HOLD_SLACK_MARGIN LQ_LATE_SKEW_DELAY_SLOW LQ_LATE_SKEW_THRESHOLD
              LQ_LATE_SKEW_PASSES LQ_LATE_SKEW_MAX_LOADS LQ_LATE_SKEW_OFFSET_LIMIT LQ_LATE_SKEW_LAUNCH_MARGIN} {
    if { ![info exists ::env($name)] || $::env($name) eq "" } {
        error "grt repair: set $name"
    }
}

proc lq_grt_report { step } {
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    puts "grt repair: $step: [sta::endpoint_violation_count max] setup endpoints fail,\
      [sta::endpoint_violation_count min] hold endpoints fail,\
      [sta::max_slew_violation_count] pins over their transition limit"
}

proc lq_grt_legalize { step } {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_$step.rpt
}

# Fitted layer parasitics and the constraints, read again
# The SDC takes its reference register, the one nearest the mean clock arrival, from the
# parasitics present when it is read. They are estimated on the fitted layers first, as the
# routing gate (scripts/endpoint_groups.tcl) and sign-off read the constraints after their
# parasitics; read on the stock layers' estimate, the reference could differ from the gate's.
source $::env(LQ_RC_FIT)
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(LQ_SDC_FILE)
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "reference register of the port budgets: $key"
}
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
    set_dont_use $::env(DONT_USE_CELLS)
}
estimate_parasitics -global_routing
lq_grt_report "routed estimate"

# Transitions and capacitance
repair_design_helper
lq_grt_legalize design

# Setup with margin, then hold
estimate_parasitics -global_routing
set ::env(SETUP_SLACK_MARGIN) $::env(LQ_GRT_SETUP_MARGIN)
repair_timing_helper
lq_grt_legalize timing

# Useful skew for the registers that repair left below its margin
# The pass takes registers below LQ_LATE_SKEW_THRESHOLD, the repair's own setup margin, since a
# register that the pass lifts only to 0 ps keeps none of the margin that covers the fit's error:
# in run g900_route1 the pass took its registers to the gate at +1.6 ps, and sign-off read the
# same load-tag path at -3.97 ps.
# Repair left load-tag paths failing into ready bits clocked before the mean, whose own launch
# paths had more slack than they missed by (run g900_skew_scan). Only failing registers are
# taken, and hold is repaired again for the scan inputs behind the new buffers. A pass ahead of
# repair, on the routed estimate, left the miss as it was (run g900_grt_skew).
# A buffer here takes one or two registers and added 12.7 to 12.9 ps at the slow corner (the
# probe on g900_skew_scan and trial g900_clean), so the launch check plans 15 ps for it. With the
# tree's 26 ps, the last failing register (capture -9.9 ps, launch +41.5 ps) was kept for its
# launch paths by 0.6 ps (probe g900_kept_register).
# The pass runs up to LQ_LATE_SKEW_PASSES times, and stops early once a pass takes no register.
# One buffer lifts a register by about 13 ps, and after one pass the worst load-tag register of
# trial g900_connect_last still read +2.9 ps on capture with +33.2 ps on its launch paths (probe
# g900_ready_bits), room for a second buffer. A later pass also finds registers whose launch
# paths the pass before lifted, by delaying the registers that they end at.
set lq_skew_threshold_before $::env(LQ_SKEW_THRESHOLD)
set ::env(LQ_SKEW_THRESHOLD) $::env(LQ_LATE_SKEW_THRESHOLD)
set ::env(LQ_SKEW_DELAY_SLOW) $::env(LQ_LATE_SKEW_DELAY_SLOW)
set lq_skew_offset_limit_before $::env(LQ_SKEW_OFFSET_LIMIT)
set ::env(LQ_SKEW_OFFSET_LIMIT) $::env(LQ_LATE_SKEW_OFFSET_LIMIT)
set ::env(LQ_SKEW_MAX_LOADS) $::env(LQ_LATE_SKEW_MAX_LOADS)
set ::env(LQ_SKEW_LAUNCH_MARGIN) $::env(LQ_LATE_SKEW_LAUNCH_MARGIN)
for {set lq_skew_pass 1} {$lq_skew_pass <= $::env(LQ_LATE_SKEW_PASSES)} {incr lq_skew_pass} {
    estimate_parasitics -global_routing
    puts "grt repair: late useful skew, pass $lq_skew_pass"
    source $::env(LQ_GRADE_DIR)/useful_skew.tcl
    if { [llength $delayed] == 0 } {
        break
    }
    lq_grt_legalize late_skew_$lq_skew_pass
}
unset ::env(LQ_SKEW_DELAY_SLOW) ::env(LQ_SKEW_MAX_LOADS) ::env(LQ_SKEW_LAUNCH_MARGIN)
set ::env(LQ_SKEW_THRESHOLD) $lq_skew_threshold_before
set ::env(LQ_SKEW_OFFSET_LIMIT) $lq_skew_offset_limit_before

# Constraints again after the passes
# The passes move clock arrivals, so the reference register of the port budgets is taken again
# on the final tree, as the routing gate and sign-off take it. Read only before the passes, it
# left this session's slack 1.4 ps above the gate's in trial g900_two_passes.
estimate_parasitics -global_routing
array unset ::clock_arrival::chosen
read_sdc $::env(LQ_SDC_FILE)
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "reference register of the port budgets after the passes: $key"
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
lq_grt_report "late useful skew"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
lq_grt_legalize late_hold

# Antennas on the rerouted nets
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_after_repair.log

estimate_parasitics -global_routing
lq_grt_report "repaired"

# Supply pins of the cells added here
# insert_buffer leaves the new buffers' supply pins unconnected, and the closure stage holds clock
# buffers untouched, so that its global_connect skipped them: in run g900_route1 the seven skew
# buffers of the pass after repair reached sign-off with VDD and VSS on no net (grid check).
# Connected right after the pass, the hold repair that follows stopped with EST-0104
# (inconsistent parasitics state, trial g900_margin_skew, whose pass also took 103 registers
# where run g900_route1's took 8), so they are connected last, after every repair.
global_connect
