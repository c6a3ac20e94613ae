# Hand-off views and the full sign-off build

FINAL_RESULTS = $(WORK_HOME)/results/asap7/lugger_iq/$(FLOW_VARIANT)
VIEWS_ODB = $(FINAL_RESULTS)/6_final.odb
VIEWS_GDS = $(FINAL_RESULTS)/6_final.gds
VIEWS_DIR = build/views
VIEWS_WORK = build/views_work
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
# The production revision's views read its own constraints (prod_func.sdc, prod_shift.sdc)
VIEWS_SDC_PREFIX =
VIEW_SPEFS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/lugger_iq_%.spef)
VIEW_FILES = $(addprefix $(VIEWS_DIR)/lugger_iq,.gds .lef .v) $(VIEW_SPEFS) \
	$(VIEW_CORNERS:%=$(VIEWS_DIR)/lugger_iq_%.lib) $(VIEW_MODES:%=$(VIEWS_DIR)/lugger_iq_%.sdc)

# Run flow/views.tcl for one view in the flow's environment
# LQ_ESTIMATE=1 on the command line estimates parasitics from placement, for trial runs on an
# unrouted database.
view_session = LQ_VIEW=$(1) LQ_ODB=$(abspath $(VIEWS_ODB)) LQ_VIEWS=$(abspath $(VIEWS_DIR)) \
	LQ_SDC_PREFIX=$(VIEWS_SDC_PREFIX) \
	LQ_MODEL_SDC=$(abspath $(VIEWS_WORK)/func_model.sdc) \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(1)

.PHONY: views
views: $(VIEW_FILES)

# GDS
$(VIEWS_DIR)/lugger_iq.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Abstract and netlist
# Each view session is judged by the files that it writes as well as by its exit status.
$(VIEWS_DIR)/lugger_iq.lef $(VIEWS_DIR)/lugger_iq.v &: $(VIEWS_ODB) flow/views.tcl
	rm -f $(VIEWS_DIR)/lugger_iq.lef $(VIEWS_DIR)/lugger_iq.v
	$(call view_session,abstract)
	test -s $(VIEWS_DIR)/lugger_iq.lef -a -s $(VIEWS_DIR)/lugger_iq.v

# Constraints for the timing models
# write_timing_model counts the clock port's driving cell into every arc, so the models are
# written from the functional SDC without its driving cells. The production SDC sources the
# base's from its own folder, so the base's lines are copied in first.
$(VIEWS_WORK)/func_model.sdc: constraints/$(VIEWS_SDC_PREFIX)func.sdc constraints/func.sdc
	@mkdir -p $(@D)
	sed -e '/^source .*func\.sdc\]$$/{r constraints/func.sdc' -e 'd;}' $< \
		| sed '/^[[:space:]]*set_driving_cell/d' > $@.partial
	! grep -n set_driving_cell $@.partial
	mv $@.partial $@

# Parasitics and timing model of each corner
$(VIEWS_DIR)/lugger_iq_%.lib $(VIEWS_DIR)/lugger_iq_%.spef: $(VIEWS_ODB) $(VIEWS_WORK)/func_model.sdc flow/views.tcl
	rm -f $(VIEWS_DIR)/lugger_iq_$*.lib $(VIEWS_DIR)/lugger_iq_$*.spef
	$(call view_session,$*)
	test -s $(VIEWS_DIR)/lugger_iq_$*.lib -a -s $(VIEWS_DIR)/lugger_iq_$*.spef

# Constraints of each mode
$(VIEWS_DIR)/lugger_iq_%.sdc: constraints/$(VIEWS_SDC_PREFIX)%.sdc $(VIEW_SPEFS) flow/views.tcl
	rm -f $@
	$(call view_session,$*)
	test -s $@

# Full sign-off build
# signoff-steps runs every step after the GDS even when an earlier one fails. Each step's
# output is kept in build/checks, and the target fails at the end with the list of failed steps.
CHECK_DIR = build/checks
# SIGNOFF_FLAGS passes options to the command, such as --record or -j on a shared machine
SIGNOFF_FLAGS =
SIGNOFF_RUN = signoff run signoff/lugger_iq.toml $(SIGNOFF_FLAGS)
OPENROAD_SCRIPT = openroad -exit -no_init
check_step = @echo "signoff: $(1)"; ( $(2) ) 2>&1 | tee $(CHECK_DIR)/$(1).log; \
	[ $${PIPESTATUS[0]} -eq 0 ] || echo $(1) >> $(CHECK_DIR)/failed

# Build and judge both revisions, then print one verdict line for each
.PHONY: signoff signoff-steps
signoff: SHELL = /bin/bash
signoff:
	$(MAKE) final
	$(MAKE) signoff-steps; echo $$? > build/signoff_base.status
	$(MAKE) signoff-prod; echo $$? > build/signoff_prod.status
	@for revision in base prod; do \
		if [ "$$(cat build/signoff_$$revision.status)" = 0 ]; then \
			echo "signoff: $$revision revision: SIGNOFF PASS and every own check passed"; \
		else \
			echo "signoff: $$revision revision: not signed off, see build/checks$${revision/base/}/failed" | sed "s/checksprod/checks_prod/"; \
		fi; \
	done
	@[ "$$(cat build/signoff_base.status)$$(cat build/signoff_prod.status)" = 00 ]

signoff-steps: SHELL = /bin/bash
signoff-steps:
	rm -rf $(CHECK_DIR)
	mkdir -p $(CHECK_DIR)
	$(call check_step,views,$(MAKE) -k -j $(VIEW_JOBS) views)

# Run the sign-off command, which passes only with SIGNOFF PASS
# SIGNOFF OPEN also exits 0, but leaves the design not signed off.
	@echo "signoff: signoff run"; $(SIGNOFF_RUN) 2>&1 | tee $(CHECK_DIR)/signoff_run.log; \
	grep '^SIGNOFF ' $(CHECK_DIR)/signoff_run.log | tail -n 1 | grep -q '^SIGNOFF PASS' \
		|| echo signoff_run >> $(CHECK_DIR)/failed

# Run the own checks side by side
	$(MAKE) --no-print-directory -k -j $(CHECK_JOBS) --output-sync=target CHECK_DIR=$(CHECK_DIR) \
		$(addprefix base-check-,$(BASE_CHECKS))

# Report the failed steps
	@if [ -s $(CHECK_DIR)/failed ]; then \
		echo "signoff: failed: $$(tr '\n' ' ' < $(CHECK_DIR)/failed)"; \
		exit 1; \
	fi
	@echo "signoff: every step passed"

# Own checks
# Each check is a target of its own, so that CHECK_JOBS of them run at once. A check that
# fails is listed in CHECK_DIR/failed and the others still run. The simulations come first,
# because they take longest.
VIEW_JOBS = 4
CHECK_JOBS = 4
BASE_CHECKS = reset_netlist scan_shift reset_rtl hold_ss_func hold_ss_shift hold_ff_func hold_ff_shift \
	clock_ss clock_tt clock_ff targets floorplan
clock_check = LQ_CORNER=$(1) LQ_ODB=$(2) LQ_SPEF=$(3)/lugger_iq_$(1).spef $(OPENROAD_SCRIPT) scripts/check_clock.tcl
hold_check = LQ_CORNER=$(1) LQ_MODE=$(2) LQ_ODB=$(3) LQ_WORK=$(CHECK_DIR)/hold_$(1)_$(2) \
	LQ_SPEF=$(4)/lugger_iq_$(1).spef $(OPENROAD_SCRIPT) scripts/hold_margin_report.tcl

# Utilization, SLVT and hold-buffer shares, floorplan and scan structure
BASE_CHECK_targets = $(OPENROAD_SCRIPT) -python scripts/check_targets.py $(VIEWS_ODB)
BASE_CHECK_floorplan = $(OPENROAD_SCRIPT) -python scripts/check_floorplan.py $(VIEWS_ODB)

# Clock skew and insertion at each corner
BASE_CHECK_clock_ss = $(call clock_check,ss,$(VIEWS_ODB),$(VIEWS_DIR))
BASE_CHECK_clock_tt = $(call clock_check,tt,$(VIEWS_ODB),$(VIEWS_DIR))
BASE_CHECK_clock_ff = $(call clock_check,ff,$(VIEWS_ODB),$(VIEWS_DIR))

# Hold and transition margin that the production revision needs
BASE_CHECK_hold_ss_func = $(call hold_check,ss,func,$(VIEWS_ODB),$(VIEWS_DIR))
BASE_CHECK_hold_ss_shift = $(call hold_check,ss,shift,$(VIEWS_ODB),$(VIEWS_DIR))
BASE_CHECK_hold_ff_func = $(call hold_check,ff,func,$(VIEWS_ODB),$(VIEWS_DIR))
BASE_CHECK_hold_ff_shift = $(call hold_check,ff,shift,$(VIEWS_ODB),$(VIEWS_DIR))

# Reset in four states and the shift through every scan chain
BASE_CHECK_reset_rtl = scripts/reset_sim.sh --work $(CHECK_DIR)/reset_rtl rtl
BASE_CHECK_reset_netlist = scripts/reset_sim.sh --work $(CHECK_DIR)/reset_netlist $(VIEWS_DIR)/lugger_iq.v
BASE_CHECK_scan_shift = python3 scripts/scan_shift_sim.py --work $(CHECK_DIR)/scan_shift $(VIEWS_DIR)/lugger_iq.v

base-check-%: SHELL = /bin/bash
base-check-%:
	$(call check_step,$*,$(BASE_CHECK_$*))
