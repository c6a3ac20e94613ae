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

# Tree balance (flow/g900/tree_balance.tcl): leaves more than 10 ps before the registers' mean at
# SS get a BUFx4 ahead of their driver, about 8 ps each on the placement estimate
export LQ_TREE_EARLY = 10
export LQ_TREE_CELL = BUFx4_ASAP7_75t_SL

# Useful skew keeps each register's planned offset behind its first skew buffer within 45 ps, so
# that the clock check's cap at the tree's skew limit (55.5 ps) leaves 10 ps for the estimate
export LQ_SKEW_OFFSET_LIMIT = 45

# Useful skew gives a skew buffer at most six registers. With eight, a BUFx2 drove one register
# clock pin at 60.625 ps at TT, over the grade's 60 ps clock-pin slew limit (run g900_spares).
export LQ_SKEW_MAX_LOADS = 6
