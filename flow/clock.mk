# Clock tree and repair settings

# Tree structure
# BUFx12f keeps 120 ps at the clock pins; clusters stay small, so that no leaf wire is long.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 25

# Repair after the tree
# The stock repair runs before the constraints are read again with the tree built, so it is
# skipped, and flow/clock.tcl repairs instead. SDC_FILE is unset by then.
export SKIP_CTS_REPAIR_TIMING = 1
export LQ_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Margins
# Hold is repaired 10 ps beyond the 5 ps uncertainty, and data transitions to 200 ps, so that
# the production revision's 10 ps and 180 ps need few changes.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
