# Clock tree and repair settings

# Tree structure
# BUFx12f keeps 120 ps at the clock pins; clusters stay small, so that no leaf wire is long.
# The buffers are SLVT: with LVT buffers the tree's insertion delay at SS was 331.7 ps, over the
# 300 ps that the clock check allows, and the macros ended 60.0 ps after the earliest register,
# over 58.8 ps (run cts_macro_buffers). Both scale with the buffer delay. The tree has a few
# hundred buffers, under 1% of the cells, so the SLVT share and the leakage move little.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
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

# Useful skew after the tree (flow/useful_skew.tcl): registers with less setup slack than this,
# in ps on the placement estimate, are candidates
export LQ_SKEW_THRESHOLD = 30
