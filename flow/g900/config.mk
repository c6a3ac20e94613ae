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

# Checks and path reports after placement
.PHONY: g900-check-place g900-report-place
g900-check-place:
	$(OPENROAD_CMD) $(PROJECT_DIR)/flow/check_place.tcl 2>&1 | tee $(LOG_DIR)/3_6_check_place.log
	LQ_MODE=g900_func $(OPENROAD_CMD) $(PROJECT_DIR)/flow/check_sdc.tcl 2>&1 | tee $(LOG_DIR)/3_7_check_func.log
	LQ_MODE=g900_shift $(OPENROAD_CMD) $(PROJECT_DIR)/flow/check_sdc.tcl 2>&1 | tee $(LOG_DIR)/3_8_check_shift.log

g900-report-place:
	LQ_REPORT_DB=3_place.odb $(OPENROAD_CMD) $(LQ_GRADE_DIR)/report_paths.tcl 2>&1 | tee $(LOG_DIR)/3_9_report_paths.log

# Clock tree, routing and closure
include $(LQ_GRADE_DIR)/clock.mk
include $(LQ_GRADE_DIR)/route.mk
