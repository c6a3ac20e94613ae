# Lugger-IQ 900 MHz grade flow settings

# Shared settings
# The grade is the 850 MHz part's flow with its own constraints, grid, layer fit and clock and
# repair settings. Everything else comes from the shared settings, unchanged.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
export LQ_GRADE_DIR = $(PROJECT_DIR)/flow/g900

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/g900_func.sdc
export LQ_SDC_FILE = $(PROJECT_DIR)/constraints/g900_func.sdc

# Floorplan
# The final M8 and M9 mesh is drawn here, with the straps that the drop map asks for below it.
export PDN_TCL = $(LQ_GRADE_DIR)/pdn.tcl

# Clock tree and repair
# The SDC holds 10 ps of hold uncertainty, so hold is repaired 5 ps beyond it, 15 ps in all as
# in the 850 MHz part.
export HOLD_SLACK_MARGIN = 5

# Setup is repaired 10 ps beyond the placement estimate after the tree, because the 850 MHz part
# read 40 ps worse on the global routes than there, and repair at global routing is slow.
export SETUP_SLACK_MARGIN = 10

# Useful skew for the registers that miss setup by up to 60 ps, the 850 MHz part's worst miss at
# this period
export LQ_SKEW_THRESHOLD = 60

# Repair after global routing, with the layer fit of the grade
export POST_GLOBAL_ROUTE_TCL = $(LQ_GRADE_DIR)/grt_repair.tcl
export LQ_RC_FIT = $(LQ_GRADE_DIR)/rc_fit.tcl
export LQ_GRT_SETUP_MARGIN = 10

# Closure on the routed database
export LQ_CLOSE_SETUP_MARGIN = 5

# Checks and path reports after placement
.PHONY: g900-check-place g900-report-place
g900-check-place:
	$(OPENROAD_CMD) $(PROJECT_DIR)/flow/check_place.tcl 2>&1 | tee $(LOG_DIR)/3_6_check_place.log
	LQ_MODE=g900_func $(OPENROAD_CMD) $(PROJECT_DIR)/flow/check_sdc.tcl 2>&1 | tee $(LOG_DIR)/3_7_check_func.log
	LQ_MODE=g900_shift $(OPENROAD_CMD) $(PROJECT_DIR)/flow/check_sdc.tcl 2>&1 | tee $(LOG_DIR)/3_8_check_shift.log

g900-report-place:
	LQ_REPORT_DB=3_place.odb $(OPENROAD_CMD) $(LQ_GRADE_DIR)/report_paths.tcl 2>&1 | tee $(LOG_DIR)/3_9_report_paths.log
