# Probe of run prod_setup_trace: the worst setup path of the production revision at SS, timed
# with SS alone (as the sign-off command times it) or with SS and FF in one session (as the ECO
# script times it), on the same SPEF. It prints the register that the functional SDC's
# at_mean_arrival takes as the port delays' reference pin, the path from ldt_tag[10] to
# g_port[1].u_port.right_ready[4] and the worst setup slack. With LQ_ESTIMATE_FIRST=1 the
# session estimates parasitics from placement before it reads the SPEF the last time, as the
# ECO script's session has estimates of its own before its last read_spef.
# Run in the flow's environment, from the repository's root:
#   LQ_CORNERS=1 (or 2) LQ_ODB=<production 6_final.odb> LQ_SPEF=<sign-off SS.spef>
#   LQ_SDC=constraints/prod_func.sdc make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk
#   WORK_HOME=<scratch> FLOW_VARIANT=trace NUM_CORES=2 run RUN_SCRIPT=runs/probes/prod_setup_trace.tcl
set two [expr {$::env(LQ_CORNERS) eq "2"}]
if {$two} {
  define_corners ss ff
  foreach l [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner ss $l }
  foreach l [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner ff $l }
} else {
  foreach l [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty $l }
}
read_db $::env(LQ_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::env(LQ_SCAN_EN_FREE) 1
set ::clock_tree_built 1
proc spefs {} {
  if {$::two} { read_spef -corner ss $::env(LQ_SPEF); read_spef -corner ff $::env(LQ_SPEF) } else { read_spef $::env(LQ_SPEF) }
}
spefs
read_sdc $::env(LQ_SDC)
if {[info exists ::env(LQ_ESTIMATE_FIRST)] && $::env(LQ_ESTIMATE_FIRST) eq "1"} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 4
}
spefs
set_propagated_clock [all_clocks]
foreach key [array names ::clock_arrival::chosen] { puts "trace: reference $key" }
if {$two} { set c {-corner ss} } else { set c {} }
report_checks -path_delay max -from [get_ports ldt_tag[10]] -to [get_pins {g_port[1].u_port.right_ready[4]$_DFF_P_/D}] {*}$c -format full_clock_expanded -digits 4
report_worst_slack -max -digits 4
