# Global routing, repair and closure settings, 900 MHz grade

# Repair after global routing, with the grade's own layer fit
export POST_GLOBAL_ROUTE_TCL = $(LQ_GRADE_DIR)/grt_repair.tcl
export LQ_RC_FIT = $(LQ_GRADE_DIR)/rc_fit.tcl
export LQ_GRT_SETUP_MARGIN = 10

# Closure on the routed database
export LQ_CLOSE_SETUP_MARGIN = 5
