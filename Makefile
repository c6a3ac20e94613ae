# Lugger-IQ build

FLOW_HOME ?= /opt/orfs/flow
DESIGN_CONFIG ?= $(CURDIR)/flow/config.mk
WORK_HOME ?= $(CURDIR)/build/flow
FLOW_VARIANT = base

# Pin the thread count, so that a rerun repeats the placement
NUM_CORES = 8
# Detailed routing runs alone and takes most of the time, so it gets more threads, also pinned
ROUTE_CORES = 14

# Flops must map to DFFHQN, whose scan twin is SDFH, so DFFHQx4 is barred.
# The platform sets this list with '=', so it can only be given on make's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'
STAMPS = $(WORK_HOME)/stamps/$(FLOW_VARIANT)

.PHONY: all synth floorplan place_gp place cts grt route close final picture congestion clean
all: place

# Stage inputs
RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS = design.json $(RTL) constraints/func.sdc $(DESIGN_CONFIG) \
	flow/config.mk flow/setup.tcl flow/synth_report.tcl
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pins.tcl flow/scan_insert.tcl \
	flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_GP_INPUTS = flow/scan_insert.tcl
PLACE_INPUTS = flow/place.tcl flow/check_place.tcl flow/check_sdc.tcl \
	flow/report_paths.tcl constraints/shift.sdc
CTS_INPUTS = flow/clock.mk flow/clock_prepare.tcl flow/clock.tcl flow/scan_reorder.tcl \
	flow/useful_skew.tcl flow/hold_census.tcl
GRT_INPUTS = flow/route.mk flow/route_layers.tcl flow/grt_repair.tcl flow/rc_fit.tcl
ROUTE_INPUTS = flow/route.mk
CLOSE_INPUTS = flow/pdn_mesh.tcl flow/close.tcl flow/route_changed.tcl flow/extract.tcl flow/setup.tcl constraints/func.sdc
FINAL_INPUTS =

# Hash each stage's inputs by content, chained to the stage before.
# A missing input hashes as missing, and its stage then fails in the flow. Paths are hashed
# relative to the checkout, so that a checkout laid in another folder finds its stages up to date.
digest = $(shell (echo '$(2)'; sha256sum $(1) </dev/null 2>&1 | sed 's|$(CURDIR)/||g') | sha256sum | cut -c1-16)
SYNTH_HASH := $(call digest,$(SYNTH_INPUTS),$(FLOW_HOME) $(NUM_CORES) $(DONT_USE))
FLOORPLAN_HASH := $(call digest,$(FLOORPLAN_INPUTS),$(SYNTH_HASH))
PLACE_GP_HASH := $(call digest,$(PLACE_GP_INPUTS),$(FLOORPLAN_HASH))
PLACE_HASH := $(call digest,$(PLACE_INPUTS),$(PLACE_GP_HASH))
CTS_HASH := $(call digest,$(CTS_INPUTS),$(PLACE_HASH))
GRT_HASH := $(call digest,$(GRT_INPUTS),$(CTS_HASH))
ROUTE_HASH := $(call digest,$(ROUTE_INPUTS),$(GRT_HASH) $(ROUTE_CORES))
CLOSE_HASH := $(call digest,$(CLOSE_INPUTS),$(ROUTE_HASH))
FINAL_HASH := $(call digest,$(FINAL_INPUTS),$(CLOSE_HASH))

# Rewrite a stage's hash file only when the hash changes, so that its date
# moves with the content of the inputs.
define hash_rule
$(STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@echo $(2) | cmp -s - $$@ || echo $(2) > $$@
endef
$(eval $(call hash_rule,synth,$(SYNTH_HASH)))
$(eval $(call hash_rule,floorplan,$(FLOORPLAN_HASH)))
$(eval $(call hash_rule,place_gp,$(PLACE_GP_HASH)))
$(eval $(call hash_rule,place,$(PLACE_HASH)))
$(eval $(call hash_rule,cts,$(CTS_HASH)))
$(eval $(call hash_rule,grt,$(GRT_HASH)))
$(eval $(call hash_rule,route,$(ROUTE_HASH)))
$(eval $(call hash_rule,close,$(CLOSE_HASH)))
$(eval $(call hash_rule,final,$(FINAL_HASH)))

.PHONY: FORCE
FORCE:

# Synthesis
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# Floorplan, macros, taps and power grid
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

# Global placement, after which the scan chains are stitched
place_gp: $(STAMPS)/place_gp.done
$(STAMPS)/place_gp.done: $(STAMPS)/place_gp.hash $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

# Resizing and detailed placement, then the checks that gate them
place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/place_gp.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) check-place report-place
	touch $@

# Clock tree, with the macros on the register tree and repair against the built tree
cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

# Global routing with incremental repair and antenna repair
grt: $(STAMPS)/grt.done
$(STAMPS)/grt.done: $(STAMPS)/grt.hash $(STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	touch $@

# Detailed routing and filler cells
route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/grt.done
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	$(ORFS) do-5_3_fillcell
	touch $@

# Detailed routing after a closure or an ECO (flow/route_changed.tcl), each attempt a new
# session. An attempt that stops on DRT-1231 marks the retry file and ends with FLW-0781, and the
# second attempt routes every net; any other failure ends the stage.
# Arguments: flow command, database in, database out, violation report, retry file, log stem,
# 1 to route every net from the first attempt.
define route_changed
	rm -f $(5)
	for attempt in 1 2; do \
		status=0; \
		LQ_ROUTE_IN=$(2) LQ_ROUTE_OUT=$(3) LQ_ROUTE_DRC=$(4) LQ_ROUTE_RETRY=$(5) LQ_ROUTE_ALL=$(7) \
			$(1) run RUN_SCRIPT=$(CURDIR)/flow/route_changed.tcl RUN_LOG_NAME_STEM=$(notdir $(6))_$$attempt \
			|| status=$$?; \
		if [ $$status -eq 0 ]; then break; fi; \
		grep -q 'FLW-0781' $(6)_$$attempt.log || exit 1; \
	done; \
	test $$status -eq 0
endef

# Closure on the routed database: the wider M8 and M9 mesh, extraction, setup and hold repair on
# it, routing of the changed nets, then extraction and timing again, each in a session of its
# own. The closed database and its constraints become the routed database that the final steps
# read. The closure routes every net again from its global route (the last argument of
# route_changed): in run mend_base2, routing only the changed nets stopped on DRT-1231 in three
# sessions, at a pin of another payload register each time.
RESULTS = $(WORK_HOME)/results/asap7/lugger_iq/$(FLOW_VARIANT)
close: $(STAMPS)/close.done
$(STAMPS)/close.done: $(STAMPS)/close.hash $(STAMPS)/route.done
	rm -f $(RESULTS)/5_4_mesh.odb $(RESULTS)/5_4_close.odb $(RESULTS)/5_4_close_before.spef \
		$(RESULTS)/5_4_close.spef $(RESULTS)/5_4_close_grt.odb
	LQ_MESH_ODB=$(RESULTS)/5_3_fillcell.odb LQ_MESH_OUT=$(RESULTS)/5_4_mesh.odb \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pdn_mesh.tcl RUN_LOG_NAME_STEM=5_4_close_mesh
	LQ_EXTRACT_ODB=$(RESULTS)/5_4_mesh.odb LQ_EXTRACT_SPEF=$(RESULTS)/5_4_close_before.spef \
		LQ_EXTRACT_REPORT=routed $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_close_extract
	$(ORFS) NUM_CORES=$(ROUTE_CORES) run RUN_SCRIPT=$(CURDIR)/flow/close.tcl RUN_LOG_NAME_STEM=5_4_close
	test -f $(RESULTS)/5_4_close_grt.odb
	$(call route_changed,$(ORFS) NUM_CORES=$(ROUTE_CORES),$(RESULTS)/5_4_close_grt.odb,$(RESULTS)/5_4_close.odb,$(WORK_HOME)/reports/asap7/lugger_iq/$(FLOW_VARIANT)/5_4_close_drc.rpt,$(RESULTS)/5_4_close_retry.txt,$(WORK_HOME)/logs/asap7/lugger_iq/$(FLOW_VARIANT)/5_4_close_route,1)
	test -f $(RESULTS)/5_4_close.odb
	LQ_EXTRACT_ODB=$(RESULTS)/5_4_close.odb LQ_EXTRACT_SPEF=$(RESULTS)/5_4_close.spef \
		LQ_EXTRACT_REPORT=closed $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_close_report
	cp $(RESULTS)/5_4_close.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_4_close.sdc $(RESULTS)/5_route.sdc
	touch $@

# Final database, parasitics, reports and GDS
final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/close.done
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# Layout picture for the README, of the final database unless PICTURE_STAGE names another
PICTURE_STAGE ?= 6_final
picture: flow/picture.tcl
	@mkdir -p build/picture
	LQ_PICTURE_ODB=$(WORK_HOME)/results/asap7/lugger_iq/$(FLOW_VARIANT)/$(PICTURE_STAGE).odb \
		LQ_PICTURE=$(CURDIR)/build/picture/layout_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl
	magick build/picture/layout_full.png -resize 480x -colors 32 \
		-set comment "Generated by make picture PICTURE_STAGE=$(PICTURE_STAGE) (flow/picture.tcl)" doc/layout.png

# Congestion picture: the placer's estimate (RUDY) on the global-route database
congestion: flow/picture.tcl
	@mkdir -p build/picture
	LQ_PICTURE_ODB=$(WORK_HOME)/results/asap7/lugger_iq/$(FLOW_VARIANT)/5_1_grt.odb \
		LQ_PICTURE_HEATMAP="Estimated Congestion (RUDY)" \
		LQ_PICTURE=$(CURDIR)/build/picture/congestion_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -exit flow/picture.tcl
	magick build/picture/congestion_full.png -resize 480x -colors 64 \
		-set comment "Generated by make congestion (flow/picture.tcl)" doc/congestion.png

clean:
	rm -rf $(WORK_HOME)

# Continuous integration, hand-off views and the full sign-off build
include flow/ci.mk
include flow/handoff.mk
include flow/eco.mk

# The 900 MHz grade
include flow/g900.mk
include flow/g900b_eco.mk
include flow/g900b.mk
