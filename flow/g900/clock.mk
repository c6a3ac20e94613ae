# Clock tree and repair settings, 900 MHz grade

# Clock tree completion with the grade's useful skew
export POST_CTS_TCL = $(LQ_GRADE_DIR)/clock.tcl

# Hold margin
# The SDC holds 10 ps of hold uncertainty, so hold is repaired 5 ps beyond it, 15 ps in all as
# in the 850 MHz part.
export HOLD_SLACK_MARGIN = 5

# Setup margin
# Setup is repaired 10 ps beyond the placement estimate after the tree, because the 850 MHz part
# read 40 ps worse on the global routes than there, and repair at global routing is slow.
export SETUP_SLACK_MARGIN = 10

# Useful skew for the registers that miss setup by up to 60 ps, the 850 MHz part's worst miss at
# this period
export LQ_SKEW_THRESHOLD = 60
