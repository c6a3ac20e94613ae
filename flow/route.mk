# Global and detailed routing settings

# Layer adjustments, set here rather than at the floorplan, so that the placer doesn't read them
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl

# Repair after global routing (flow/grt_repair.tcl) in place of the stock repair, with the
# constraints read again and the fitted layer parasitics (flow/rc_fit.tcl). With the fit, the
# global-route estimate of setup slack at SS was more than 7.7 ps above the extraction's at 5% of
# the endpoints within 100 ps of failing, and more than 11.5 ps at 1% (run route_slvt_tree).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_repair.tcl
export LQ_GRT_SETUP_MARGIN = 10
