# Lugger-IQ flow settings

# Design
export DESIGN_NAME = lugger_iq
export DESIGN_NICKNAME = lugger_iq
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# The flow times scan_en as a free input, so that repair sees the shift paths too.
# The mode SDCs read without this variable hold scan_en by case analysis.
export LQ_SCAN_EN_FREE = 1

# Register file macro, typical view only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Corners: synthesis maps at the slow corner, and OpenROAD repairs setup at the slow
# corner and hold at the fast one. The macro's typical view stands in at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Every stage: layer parasitics from the session set-up, and no stock metrics reports,
# which cost about half a minute a stage
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/setup.tcl
export SKIP_REPORT_METRICS = 1

# Synthesis
# LVT comes first, so flops, clock gates and clock buffers are LVT. SLVT is allowed where
# ABC needs the speed, and its share is measured after synthesis.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
export POST_SYNTH_TCL = $(PROJECT_DIR)/flow/synth_report.tcl

# Floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
# The density follows the netlist: a fifth of the free space above the least feasible density.
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_insert.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place.tcl

# Checks and path reports after placement, run in the flow's environment
.PHONY: check-place report-place
check-place:
	$(OPENROAD_CMD) $(PROJECT_DIR)/flow/check_place.tcl 2>&1 | tee $(LOG_DIR)/3_6_check_place.log
	LQ_MODE=func $(OPENROAD_CMD) $(PROJECT_DIR)/flow/check_sdc.tcl 2>&1 | tee $(LOG_DIR)/3_7_check_func.log
	LQ_MODE=shift $(OPENROAD_CMD) $(PROJECT_DIR)/flow/check_sdc.tcl 2>&1 | tee $(LOG_DIR)/3_8_check_shift.log

report-place:
	$(OPENROAD_CMD) $(PROJECT_DIR)/flow/report_paths.tcl 2>&1 | tee $(LOG_DIR)/3_9_report_paths.log

# Clock tree, routing and finishing
include $(PROJECT_DIR)/flow/clock.mk

# Global and detailed routing
include $(PROJECT_DIR)/flow/route.mk
