# Probe of run prod_setup_source: does the parasitics source that the ECO script sets
# (est::set_parasitics_src placement) override a SPEF read after it? The session times the
# production database on the sign-off command's SS SPEF at SS and FF, as the ECO script does,
# then sets the source to placement, marks the nets of the ECO's added cells as changed, and
# reports the worst setup slack and path after each step.
# Run in the flow's environment, from the repository's root:
#   LQ_ODB=<production 6_final.odb> LQ_SPEF=<sign-off SS.spef> LQ_SDC=constraints/prod_func.sdc
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=<scratch>
#   FLOW_VARIANT=trace NUM_CORES=2 run RUN_SCRIPT=runs/probes/prod_setup_source.tcl
define_corners ss ff
foreach l [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner ss $l }
foreach l [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] { read_liberty -corner ff $l }
read_db $::env(LQ_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::env(LQ_SCAN_EN_FREE) 1
set ::clock_tree_built 1
proc spefs {} {
  read_spef -corner ss $::env(LQ_SPEF)
  read_spef -corner ff $::env(LQ_SPEF)
}
proc show { step } {
  puts "probe: $step"
  report_worst_slack -max -digits 4
  report_checks -path_delay max -corner ss -fields {cap slew} -digits 4
}
spefs
read_sdc $::env(LQ_SDC)
spefs
set_propagated_clock [all_clocks]
show "SPEF only"

# Set the source as the ECO script does before repair_design
est::set_parasitics_src placement
show "source set to placement"

# Read the SPEF again, as the ECO script does after its routing
spefs
show "SPEF read again with the source at placement"
