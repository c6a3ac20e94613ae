# Production revision

# The production revision is an ECO on the routed base database, built as a flow variant of
# its own. Its database, reports and GDS come from the flow's own final steps.
PROD_VARIANT = prod
BASE_RESULTS = $(WORK_HOME)/results/asap7/lugger_iq/base
PROD_RESULTS = $(WORK_HOME)/results/asap7/lugger_iq/$(PROD_VARIANT)
PROD_STAMPS = $(WORK_HOME)/stamps/$(PROD_VARIANT)
PROD_ODB = $(PROD_RESULTS)/6_final.odb
PROD_SPEFS = $(VIEWS_DIR)/lugger_iq_ss.spef $(VIEWS_DIR)/lugger_iq_ff.spef

# Pin the ECO's detailed-route threads
# The router took 25 GB on 8 threads and was killed for memory beside a whole sign-off run, so
# run the ECO with nothing large beside it.
ECO_ROUTE_CORES = 14

ORFS_PROD = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(DESIGN_CONFIG) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(PROD_VARIANT) \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'

# Hash the ECO's inputs, chained to the base's final stage
ECO_INPUTS = flow/eco.mk eco/prod.tcl flow/route_changed.tcl flow/extract.tcl constraints/prod_func.sdc constraints/func.sdc \
	flow/setup.tcl
ECO_HASH := $(call digest,$(ECO_INPUTS),$(FINAL_HASH) $(ECO_ROUTE_CORES))

$(PROD_STAMPS)/eco.hash: FORCE
	@mkdir -p $(@D)
	@echo $(ECO_HASH) | cmp -s - $@ || echo $(ECO_HASH) > $@

.PHONY: prod prod-database views-prod signoff-prod signoff-prod-steps

# ECO, production database and final reports
# The script writes the database last, so the ECO is judged by that file as well as by its
# exit status. The routed database is then extracted and timed in a session of its own, on
# the production constraints, which are passed on make's command line because the flow's
# settings export the base's.
prod-database: $(PROD_STAMPS)/eco.done
$(PROD_STAMPS)/eco.done: $(PROD_STAMPS)/eco.hash $(STAMPS)/final.done $(PROD_SPEFS)
	@mkdir -p $(PROD_RESULTS)
	rm -f $(PROD_RESULTS)/6_*
	LQ_BASE_ODB=$(abspath $(BASE_RESULTS)/6_final.odb) LQ_SDC=$(CURDIR)/constraints/prod_func.sdc \
		LQ_SPEF_SS=$(abspath $(VIEWS_DIR)/lugger_iq_ss.spef) LQ_SPEF_FF=$(abspath $(VIEWS_DIR)/lugger_iq_ff.spef) \
		$(ORFS_PROD) run RUN_SCRIPT=$(CURDIR)/eco/prod.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $(PROD_RESULTS)/6_0_eco_grt.odb
	$(call route_changed,$(ORFS_PROD) NUM_CORES=$(ECO_ROUTE_CORES),$(abspath $(PROD_RESULTS)/6_0_eco_grt.odb),$(abspath $(PROD_RESULTS)/6_1_fill.odb),$(abspath $(WORK_HOME)/reports/asap7/lugger_iq/$(PROD_VARIANT)/6_0_eco_route_drc.rpt),$(abspath $(PROD_RESULTS)/6_0_eco_retry.txt),$(abspath $(WORK_HOME)/logs/asap7/lugger_iq/$(PROD_VARIANT)/6_0_eco_route),0)
	test -f $(PROD_RESULTS)/6_1_fill.odb
	LQ_EXTRACT_ODB=$(abspath $(PROD_RESULTS)/6_1_fill.odb) LQ_EXTRACT_SPEF=$(abspath $(PROD_RESULTS)/6_1_fill.spef) \
		LQ_EXTRACT_REPORT=production $(ORFS_PROD) LQ_SDC_FILE=$(CURDIR)/constraints/prod_func.sdc \
		run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=6_0_eco_report
	test -s $(PROD_RESULTS)/6_1_fill.spef
	cp $(WORK_HOME)/reports/asap7/lugger_iq/$(PROD_VARIANT)/6_0_eco_cells.txt eco/prod_changes.txt
	cp $(PROD_RESULTS)/6_1_fill.sdc $(PROD_RESULTS)/6_final.sdc
	$(ORFS_PROD) do-6_report
	test -f $(PROD_ODB)
	touch $@

# GDS of the production database
prod: $(PROD_STAMPS)/gds.done
$(PROD_STAMPS)/gds.done: $(PROD_STAMPS)/eco.done
	$(ORFS_PROD) do-gds
	touch $@

# Hand-off views of the production revision, from its own constraints
views-prod: $(PROD_STAMPS)/gds.done
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) views FLOW_VARIANT=$(PROD_VARIANT) VIEWS_DIR=build/views_prod \
		VIEWS_WORK=build/views_prod_work VIEWS_SDC_PREFIX=prod_

# Production sign-off
# Each step's output is kept in build/checks_prod, and the target fails at the end with the
# list of failed steps.
PROD_VIEWS = build/views_prod
signoff-prod:
	$(MAKE) views-prod
	$(MAKE) signoff-prod-steps

signoff-prod-steps: SHELL = /bin/bash
signoff-prod-steps: CHECK_DIR = build/checks_prod
signoff-prod-steps:
	rm -rf $(CHECK_DIR)
	mkdir -p $(CHECK_DIR)

# Run the sign-off command, which passes only with SIGNOFF PASS
	@echo "signoff: signoff run"; signoff run signoff/lugger_iq_eco.toml $(SIGNOFF_FLAGS) 2>&1 | tee $(CHECK_DIR)/signoff_run.log; \
	grep '^SIGNOFF ' $(CHECK_DIR)/signoff_run.log | tail -n 1 | grep -q '^SIGNOFF PASS' \
		|| echo signoff_run >> $(CHECK_DIR)/failed

# Run the own checks side by side
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) --output-sync=target CHECK_DIR=$(CHECK_DIR) \
		$(addprefix prod-check-,$(PROD_CHECKS))

# Report the failed steps
	@if [ -s $(CHECK_DIR)/failed ]; then \
		echo "signoff: failed: $$(tr '\n' ' ' < $(CHECK_DIR)/failed)"; \
		exit 1; \
	fi
	@echo "signoff: every step passed"

# Own checks of the production revision
PROD_CHECKS = reset_netlist scan_shift hold_ss_func hold_ss_shift hold_ff_func hold_ff_shift \
	clock_ss clock_tt clock_ff frozen_cells targets

# Registers and macros against the base, and the share of changed cells
PROD_CHECK_frozen_cells = $(OPENROAD_SCRIPT) -python scripts/check_frozen_cells.py \
	$(BASE_RESULTS)/6_final.odb $(PROD_ODB)

# Utilization, SLVT and hold-buffer shares
PROD_CHECK_targets = $(OPENROAD_SCRIPT) -python scripts/check_targets.py $(PROD_ODB)

# Clock skew and insertion at each corner
PROD_CHECK_clock_ss = $(call clock_check,ss,$(PROD_ODB),$(PROD_VIEWS))
PROD_CHECK_clock_tt = $(call clock_check,tt,$(PROD_ODB),$(PROD_VIEWS))
PROD_CHECK_clock_ff = $(call clock_check,ff,$(PROD_ODB),$(PROD_VIEWS))

# Hold at 10 ps and data transitions over 180 ps
PROD_CHECK_hold_ss_func = $(call hold_check,ss,func,$(PROD_ODB),$(PROD_VIEWS))
PROD_CHECK_hold_ss_shift = $(call hold_check,ss,shift,$(PROD_ODB),$(PROD_VIEWS))
PROD_CHECK_hold_ff_func = $(call hold_check,ff,func,$(PROD_ODB),$(PROD_VIEWS))
PROD_CHECK_hold_ff_shift = $(call hold_check,ff,shift,$(PROD_ODB),$(PROD_VIEWS))

# Reset in four states and the shift through every scan chain on the production netlist
PROD_CHECK_reset_netlist = scripts/reset_sim.sh --work $(CHECK_DIR)/reset_netlist $(PROD_VIEWS)/lugger_iq.v
PROD_CHECK_scan_shift = python3 scripts/scan_shift_sim.py --work $(CHECK_DIR)/scan_shift $(PROD_VIEWS)/lugger_iq.v

prod-check-%: SHELL = /bin/bash
prod-check-%:
	$(call check_step,$*,$(PROD_CHECK_$*))
