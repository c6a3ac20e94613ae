# Lugger-IQ 900 MHz grade

# The grade is built in a folder of its own from its own settings file, with its own stage
# inputs and stamps, so that no 850 MHz stage input changes.
G9_WORK = $(CURDIR)/build/g900/flow
G9_CONFIG = $(CURDIR)/flow/g900/config.mk
G9_RESULTS = $(G9_WORK)/results/asap7/lugger_iq/base
G9_REPORTS = $(G9_WORK)/reports/asap7/lugger_iq/base
# Stamps lie apart from the shared Makefile's, which sub-makes with this WORK_HOME also define
G9_STAMPS = $(G9_WORK)/stamps/g900
G9_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(G9_CONFIG) WORK_HOME=$(G9_WORK) FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'

# Stage inputs
G9_SYNTH_INPUTS = design.json $(RTL) constraints/g900_func.sdc flow/g900/config.mk \
	flow/config.mk flow/setup.tcl flow/synth_report.tcl
G9_FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pins.tcl flow/scan_insert.tcl \
	flow/macros.tcl flow/tapcell.tcl flow/g900/pdn.tcl
G9_PLACE_GP_INPUTS = flow/scan_insert.tcl flow/g900/spares.tcl flow/g900/spare_supplies.tcl
G9_PLACE_INPUTS = flow/place.tcl flow/check_place.tcl flow/check_sdc.tcl \
	flow/g900/report_paths.tcl constraints/g900_shift.sdc
G9_CTS_INPUTS = flow/clock.mk flow/g900/clock.mk flow/clock_prepare.tcl flow/g900/clock.tcl flow/scan_reorder.tcl \
	flow/g900/useful_skew.tcl flow/g900/tree_balance.tcl flow/g900/spare_supplies.tcl flow/hold_census.tcl
G9_GRT_INPUTS = flow/route.mk flow/g900/route.mk flow/route_layers.tcl flow/g900/grt_repair.tcl flow/g900/rc_fit.tcl \
	flow/g900/report_paths.tcl scripts/endpoint_groups.tcl
G9_ROUTE_INPUTS = flow/route.mk scripts/route_gate.py scripts/endpoint_groups.tcl
G9_CLOSE_INPUTS = flow/g900/route.mk flow/g900/close.tcl flow/extract.tcl flow/setup.tcl
G9_CLOSE2_INPUTS = flow/g900/hold_mend.tcl flow/extract.tcl scripts/close_slack.py
G9_FINAL_INPUTS =

# Hash each stage's inputs, chained to the stage before
G9_SYNTH_HASH := $(call digest,$(G9_SYNTH_INPUTS),g900 $(FLOW_HOME) $(NUM_CORES) $(DONT_USE))
G9_FLOORPLAN_HASH := $(call digest,$(G9_FLOORPLAN_INPUTS),$(G9_SYNTH_HASH))
G9_PLACE_GP_HASH := $(call digest,$(G9_PLACE_GP_INPUTS),$(G9_FLOORPLAN_HASH))
G9_PLACE_HASH := $(call digest,$(G9_PLACE_INPUTS),$(G9_PLACE_GP_HASH))
G9_CTS_HASH := $(call digest,$(G9_CTS_INPUTS),$(G9_PLACE_HASH))
G9_GRT_HASH := $(call digest,$(G9_GRT_INPUTS),$(G9_CTS_HASH))
G9_ROUTE_HASH := $(call digest,$(G9_ROUTE_INPUTS),$(G9_GRT_HASH) $(ROUTE_CORES))
G9_CLOSE_HASH := $(call digest,$(G9_CLOSE_INPUTS),$(G9_ROUTE_HASH) $(ROUTE_CORES))
G9_CLOSE2_HASH := $(call digest,$(G9_CLOSE2_INPUTS),$(G9_CLOSE_HASH))
G9_FINAL_HASH := $(call digest,$(G9_FINAL_INPUTS),$(G9_CLOSE2_HASH))

define g9_hash_rule
$(G9_STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@echo $(2) | cmp -s - $$@ || echo $(2) > $$@
endef
$(eval $(call g9_hash_rule,synth,$(G9_SYNTH_HASH)))
$(eval $(call g9_hash_rule,floorplan,$(G9_FLOORPLAN_HASH)))
$(eval $(call g9_hash_rule,place_gp,$(G9_PLACE_GP_HASH)))
$(eval $(call g9_hash_rule,place,$(G9_PLACE_HASH)))
$(eval $(call g9_hash_rule,cts,$(G9_CTS_HASH)))
$(eval $(call g9_hash_rule,grt,$(G9_GRT_HASH)))
$(eval $(call g9_hash_rule,route,$(G9_ROUTE_HASH)))
$(eval $(call g9_hash_rule,close,$(G9_CLOSE_HASH)))
$(eval $(call g9_hash_rule,close2,$(G9_CLOSE2_HASH)))
$(eval $(call g9_hash_rule,final,$(G9_FINAL_HASH)))

.PHONY: g900-synth g900-floorplan g900-place-gp g900-place g900-cts g900-grt g900-route \
	g900-close g900-close2 g900-final g900-picture g900-congestion g900-spare-picture stage-hashes

# Synthesis at the grade's clock
g900-synth: $(G9_STAMPS)/synth.done
$(G9_STAMPS)/synth.done: $(G9_STAMPS)/synth.hash
	$(G9_ORFS) clean_synth
	$(G9_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# Floorplan, macros, taps and the final power grid
g900-floorplan: $(G9_STAMPS)/floorplan.done
$(G9_STAMPS)/floorplan.done: $(G9_STAMPS)/floorplan.hash $(G9_STAMPS)/synth.done
	$(G9_ORFS) do-floorplan
	touch $@

# Global placement, spare cells and scan stitching
# The spare script stitches the chains once its flops are in, so it takes the scan script's hook.
g900-place-gp: $(G9_STAMPS)/place_gp.done
$(G9_STAMPS)/place_gp.done: $(G9_STAMPS)/place_gp.hash $(G9_STAMPS)/floorplan.done
	$(G9_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop
	$(G9_ORFS) POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/g900/spares.tcl do-3_3_place_gp
	touch $@

# Resizing, detailed placement and their checks
g900-place: $(G9_STAMPS)/place.done
$(G9_STAMPS)/place.done: $(G9_STAMPS)/place.hash $(G9_STAMPS)/place_gp.done
	$(G9_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(G9_ORFS) g900-check-place g900-report-place
	touch $@

# Clock tree and repair
g900-cts: $(G9_STAMPS)/cts.done
$(G9_STAMPS)/cts.done: $(G9_STAMPS)/cts.hash $(G9_STAMPS)/place.done
	$(G9_ORFS) do-cts
	touch $@

# Global routing with repair on the fitted estimate
# The path report reads the constraints before the parasitics, so its port budgets count from
# another reference register than sign-off's. The endpoint count reads them as sign-off does,
# and the routing gate takes its slack from there.
g900-grt: $(G9_STAMPS)/grt.done
$(G9_STAMPS)/grt.done: $(G9_STAMPS)/grt.hash $(G9_STAMPS)/cts.done
	$(G9_ORFS) do-5_1_grt
	LQ_REPORT_DB=5_1_grt.odb $(G9_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/g900/report_paths.tcl \
		RUN_LOG_NAME_STEM=5_1_grt_paths
	LQ_ODB=$(G9_RESULTS)/5_1_grt.odb openroad -exit -no_init scripts/endpoint_groups.tcl \
		> $(G9_REPORTS)/5_1_grt_endpoints.txt 2>&1
	touch $@

# Detailed routing and filler cells
# Routing starts only from a global route with no overflow and setup met on the fitted estimate.
g900-route: $(G9_STAMPS)/route.done
$(G9_STAMPS)/route.done: $(G9_STAMPS)/route.hash $(G9_STAMPS)/grt.done
	python3 scripts/route_gate.py $(G9_WORK)/logs/asap7/lugger_iq/base/5_1_grt.log \
		$(G9_REPORTS)/5_1_grt_endpoints.txt
	$(G9_ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(G9_ORFS) do-5_3_fillcell
	touch $@

# Closure on the extracted routed database, each step in a session of its own
g900-close: $(G9_STAMPS)/close.done
$(G9_STAMPS)/close.done: $(G9_STAMPS)/close.hash $(G9_STAMPS)/route.done
	rm -f $(G9_RESULTS)/5_4_close.odb $(G9_RESULTS)/5_4_close_before.spef $(G9_RESULTS)/5_4_close.spef
	LQ_EXTRACT_ODB=$(G9_RESULTS)/5_3_fillcell.odb LQ_EXTRACT_SPEF=$(G9_RESULTS)/5_4_close_before.spef \
		LQ_EXTRACT_REPORT=routed $(G9_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_close_extract
	LQ_CLOSE_ODB=$(G9_RESULTS)/5_3_fillcell.odb $(G9_ORFS) NUM_CORES=$(ROUTE_CORES) \
		run RUN_SCRIPT=$(CURDIR)/flow/g900/close.tcl RUN_LOG_NAME_STEM=5_4_close
	test -f $(G9_RESULTS)/5_4_close.odb
	LQ_EXTRACT_ODB=$(G9_RESULTS)/5_4_close.odb LQ_EXTRACT_SPEF=$(G9_RESULTS)/5_4_close.spef \
		LQ_EXTRACT_REPORT=closed $(G9_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_close_report
	cp $(G9_RESULTS)/5_4_close.odb $(G9_RESULTS)/5_route.odb
	cp $(G9_RESULTS)/5_4_close.sdc $(G9_RESULTS)/5_route.sdc
	touch $@

# A hold mend where the closed extraction still fails
# The closure's repair times the whole design on an estimate once the routed database is opened
# for changes. In run g900_spares_route a macro write input read -0.45 ps of hold at FF on the
# closed extraction, and a second closing round read it at +5 ps on that estimate and changed
# nothing. Each endpoint below 2 ps on the extraction gets a buffer of its own instead, and the
# closed database is extracted and judged again.
g900-close2: $(G9_STAMPS)/close2.done
$(G9_STAMPS)/close2.done: $(G9_STAMPS)/close2.hash $(G9_STAMPS)/close.done
	status=0; python3 scripts/close_slack.py $(G9_WORK)/logs/asap7/lugger_iq/base/5_4_close_report.log || status=$$?; \
	if [ $$status = 2 ]; then \
		exit 2; \
	elif [ $$status = 0 ]; then \
		echo "mend: the closed extraction meets setup and hold, so nothing is mended"; \
	else \
		set -e; \
		rm -f $(G9_RESULTS)/5_5_mend.odb $(G9_RESULTS)/5_5_mend.spef; \
		LQ_CLOSE_ODB=$(G9_RESULTS)/5_4_close.odb LQ_MEND_SPEF=$(G9_RESULTS)/5_4_close.spef \
			LQ_MEND_HOLD_MARGIN=2 LQ_MEND_CELL=BUFx2_ASAP7_75t_R $(G9_ORFS) NUM_CORES=$(ROUTE_CORES) \
			run RUN_SCRIPT=$(CURDIR)/flow/g900/hold_mend.tcl RUN_LOG_NAME_STEM=5_5_mend; \
		test -f $(G9_RESULTS)/5_5_mend.odb; \
		LQ_EXTRACT_ODB=$(G9_RESULTS)/5_5_mend.odb LQ_EXTRACT_SPEF=$(G9_RESULTS)/5_5_mend.spef \
			LQ_EXTRACT_REPORT=closed $(G9_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_5_mend_report; \
		python3 scripts/close_slack.py $(G9_WORK)/logs/asap7/lugger_iq/base/5_5_mend_report.log; \
		cp $(G9_RESULTS)/5_5_mend.odb $(G9_RESULTS)/5_route.odb; \
		cp $(G9_RESULTS)/5_5_mend.sdc $(G9_RESULTS)/5_route.sdc; \
	fi
	touch $@

# Final database, reports and GDS
g900-final: $(G9_STAMPS)/final.done
$(G9_STAMPS)/final.done: $(G9_STAMPS)/final.hash $(G9_STAMPS)/close2.done
	$(G9_ORFS) do-finish
	$(G9_ORFS) do-gds
	touch $@

# Layout picture and congestion map of the grade
G9_PICTURE_STAGE ?= 6_final
g900-picture: flow/picture.tcl
	@mkdir -p build/g900/picture
	LQ_PICTURE_ODB=$(G9_RESULTS)/$(G9_PICTURE_STAGE).odb \
		LQ_PICTURE=$(CURDIR)/build/g900/picture/layout_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl
	magick build/g900/picture/layout_full.png -resize 480x -colors 32 \
		-set comment "Generated by make g900-picture G9_PICTURE_STAGE=$(G9_PICTURE_STAGE) (flow/picture.tcl)" \
		doc/g900_layout.png

g900-congestion: flow/picture.tcl
	@mkdir -p build/g900/picture
	LQ_PICTURE_ODB=$(G9_RESULTS)/5_1_grt.odb LQ_PICTURE_HEATMAP="Estimated Congestion (RUDY)" \
		LQ_PICTURE=$(CURDIR)/build/g900/picture/congestion_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl
	magick build/g900/picture/congestion_full.png -resize 480x -colors 64 \
		-set comment "Generated by make g900-congestion (flow/picture.tcl)" doc/g900_congestion.png

# Spare clusters over the final layout
g900-spare-picture: flow/g900/spare_picture.tcl
	@mkdir -p build/g900/picture
	LQ_PICTURE_ODB=$(G9_RESULTS)/6_final.odb \
		LQ_PICTURE=$(CURDIR)/build/g900/picture/spares_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/g900/spare_picture.tcl
	magick build/g900/picture/spares_full.png -resize 480x -colors 32 \
		-set comment "Generated by make g900-spare-picture (flow/g900/spare_picture.tcl)" doc/g900_spares.png

# Input hashes of every 850 MHz stage, which this grade must leave unchanged
stage-hashes:
	@echo "synth $(SYNTH_HASH)"
	@echo "floorplan $(FLOORPLAN_HASH)"
	@echo "place_gp $(PLACE_GP_HASH)"
	@echo "place $(PLACE_HASH)"
	@echo "cts $(CTS_HASH)"
	@echo "grt $(GRT_HASH)"
	@echo "route $(ROUTE_HASH)"
	@echo "close $(CLOSE_HASH)"
	@echo "final $(FINAL_HASH)"
	@echo "eco $(ECO_HASH)"

# Hand-off views of the grade, from its own constraints
G9_VIEWS = build/g900/views
G9_VIEWS_WORK = build/g900/views_work
G9_CHECK_DIR = build/g900/checks
G9_VIEW_ARGS = DESIGN_CONFIG=$(G9_CONFIG) WORK_HOME=$(G9_WORK) VIEWS_DIR=$(G9_VIEWS) \
	VIEWS_WORK=$(G9_VIEWS_WORK) VIEWS_SDC_PREFIX=g900_
.PHONY: views-900 signoff-900 signoff-900-steps

# The flow's list of skew buffers, their loads and the registers behind them
G9_SKEW_LIST = $(G9_VIEWS)/lugger_iq_skew_buffers.txt
$(G9_SKEW_LIST): $(G9_STAMPS)/final.done flow/g900/skew_list.tcl
	@mkdir -p $(@D)
	LQ_ODB=$(G9_RESULTS)/6_final.odb LQ_SKEW_LIST=$(CURDIR)/$@ openroad -exit -no_init -threads 1 flow/g900/skew_list.tcl

views-900: $(G9_STAMPS)/final.done $(G9_SKEW_LIST)
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) views $(G9_VIEW_ARGS)

# The clock check seen to fail on an early skewed leaf, an offset over the cap and a stale list
.PHONY: clock-cases-900
clock-cases-900: $(G9_STAMPS)/final.done
	tests/cases/clock_check_cases.sh $(G9_RESULTS)/6_final.odb build/g900/clock_cases

# Sign-off of the grade
# The base's sign-off steps run on the grade's database and views, with the grade's
# constraints, its clock limits, the pin check against release 1.0 and the chain map.
# The clock check's skew limit is 5% of the period, as in the 850 MHz part, and it measures the
# tree at the first skew buffer's input and each register's offset behind it.
G9_CHECKS = $(BASE_CHECKS) pins
signoff-900: SHELL = /bin/bash
signoff-900:
	$(MAKE) g900-final
	$(MAKE) signoff-900-steps; echo $$? > build/g900/signoff.status
	mkdir -p build/900b
	$(MAKE) g900b-final && $(MAKE) signoff-900b-steps; echo $$? > build/900b/signoff.status
	@if [ "$$(cat build/g900/signoff.status)" = 0 ]; then \
		echo "signoff: 900 MHz grade: SIGNOFF PASS and every own check passed"; \
	else \
		echo "signoff: 900 MHz grade: not signed off, see $(G9_CHECK_DIR)/failed"; \
	fi
	@if [ "$$(cat build/900b/signoff.status)" = 0 ]; then \
		echo "signoff: stepping B: SIGNOFF PASS and every own check passed"; \
	else \
		echo "signoff: stepping B: not signed off, see $(G9B_CHECK_DIR)/failed"; \
	fi
	@[ "$$(cat build/g900/signoff.status)$$(cat build/900b/signoff.status)" = 00 ]

signoff-900-steps: $(G9_SKEW_LIST)
	LQ_SDC_PREFIX=g900_ LQ_SKEW_LIMIT=55.5 LQ_INSERTION_LIMIT=300 LQ_SKEW_LIST=$(CURDIR)/$(G9_SKEW_LIST) \
	$(MAKE) --no-print-directory signoff-steps $(G9_VIEW_ARGS) CHECK_DIR=$(G9_CHECK_DIR) \
		'SIGNOFF_RUN=signoff run signoff/lugger_iq_900.toml $(SIGNOFF_FLAGS)' 'BASE_CHECKS=$(G9_CHECKS)' \
		'BASE_CHECK_scan_shift=python3 scripts/scan_shift_sim.py --work $(G9_CHECK_DIR)/scan_shift --lengths 374,375 --chain-map $(G9_VIEWS)/lugger_iq_chains.txt $(G9_VIEWS)/lugger_iq.v' \
		'BASE_CHECK_pins=python3 scripts/check_pins.py $(G9_VIEWS)/lugger_iq.lef flow/g900/pins_1_0.txt'
