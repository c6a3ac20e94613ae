# Global routing, repair and closure settings, 900 MHz grade

# Repair after global routing, with the grade's own layer fit
# With the layers fitted one by one to release 1.0's extraction, the global-route estimate of
# setup slack at SS was still more than 16.3 ps above the extraction's at 1% of the endpoints
# within 100 ps of failing (run g900_rc_fit), so setup is repaired with 17 ps of margin.
export POST_GLOBAL_ROUTE_TCL = $(LQ_GRADE_DIR)/grt_repair.tcl
export LQ_RC_FIT = $(LQ_GRADE_DIR)/rc_fit.tcl
export LQ_GRT_SETUP_MARGIN = 17

# Useful skew after repair plans 15 ps for a skew buffer on one or two registers, where 12.7 to
# 12.9 ps was measured at the slow corner (flow/g900/grt_repair.tcl)
export LQ_LATE_SKEW_DELAY_SLOW = 15

# Useful skew after repair takes the registers still below the repair's setup margin
export LQ_LATE_SKEW_THRESHOLD = $(LQ_GRT_SETUP_MARGIN)

# Passes of useful skew after repair, each at most one buffer a register. A pass ends the loop
# when it takes no register. With two passes, the worst load-tag register was kept by the first
# pass's launch rule at +2.9 ps on capture and +33.2 ps on launch (0.3 ps inside the rule on the
# gate's reading), and the second pass, by delaying the ready bits that it launches into, lifted
# its launch slack to +38.1 ps, too late to take it (trial g900_two_passes, probe
# g900_kept_register).
export LQ_LATE_SKEW_PASSES = 4

# Closure on the routed database
export LQ_CLOSE_SETUP_MARGIN = 5

# Offsets of the passes after repair
# The passes keep each register's late offset behind its first skew buffer, with the planned
# 15 ps, within 54 ps. The late offset read 4.4 ps above the mid-latency offset that the clock
# check caps at 55.5 ps, and the estimate 0.8 ps below the extraction, on release 1.1's worst
# register (probe g900_offset_estimate). A buffer takes at most two registers, whose 12.7 to
# 12.9 ps stays within the plan, since three to a buffer gave 22.9 ps in run g900_spares_grt.
export LQ_LATE_SKEW_OFFSET_LIMIT = 54
export LQ_LATE_SKEW_MAX_LOADS = 2

# A failing register whose launch paths keep 5 ps, the closure's setup margin, after the planned
# delay is taken even where they would end below its capture slack. The last failing endpoint of
# run g900_spares_grt2 (ldt_tag[9] to g_port[2] left_ready[8], -5.3 ps) was kept with +23.1 ps
# on its launch paths, 1.6 ps inside the rule.
export LQ_LATE_SKEW_LAUNCH_MARGIN = 5
