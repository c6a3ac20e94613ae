# Global and detailed routing settings

# Layer adjustments, set here rather than at the floorplan, so that the placer doesn't read them
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
