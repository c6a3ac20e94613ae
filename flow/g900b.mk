# Lugger-IQ 900 MHz grade, stepping B

# Stepping B's RTL, model and testbench are copies of the frozen ones with the patch in eco/900b
# applied, so that no source or stage input of release 1.0 or of the grade changes.
G9B_BUILD = build/900b
G9B_SRC = $(G9B_BUILD)/src
G9B_STAMPS = $(G9B_BUILD)/stamps
G9B_PATCH = eco/900b/stepping_b.patch
G9B_SYNTH_WORK = $(CURDIR)/$(G9B_BUILD)/synth
G9B_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_900b.json"))["files"]))')

# Resynthesis takes the grade's settings with the patched RTL in place of the frozen one
G9B_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(G9_CONFIG) WORK_HOME=$(G9B_SYNTH_WORK) FLOW_VARIANT=base \
	NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)' \
	'VERILOG_FILES=$(addprefix $(CURDIR)/,$(G9B_RTL))'

# Stage inputs
# The patched copies are hashed by what makes them, since they do not exist before the first run.
G9B_SOURCE_INPUTS = $(G9B_PATCH) $(sort $(wildcard rtl/*.sv model/*.sv model/*.py tb/*.sv))
G9B_SYNTH_INPUTS = design_900b.json constraints/g900_func.sdc flow/g900/config.mk \
	flow/config.mk flow/setup.tcl flow/synth_report.tcl

# The thread count is left out of the synthesis hash, since Yosys does not read it.
G9B_SOURCE_HASH := $(call digest,$(G9B_SOURCE_INPUTS),900b)
G9B_SYNTH_HASH := $(call digest,$(G9B_SYNTH_INPUTS),$(G9B_SOURCE_HASH) $(FLOW_HOME) $(DONT_USE))

define g9b_hash_rule
$(G9B_STAMPS)/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@echo $(2) | cmp -s - $$@ || echo $(2) > $$@
endef
$(eval $(call g9b_hash_rule,source,$(G9B_SOURCE_HASH)))
$(eval $(call g9b_hash_rule,synth,$(G9B_SYNTH_HASH)))

.PHONY: g900b-source g900b-model g900b-synth

# Patched copies of the RTL, the model and the testbench
# The patch must apply without fuzz, so a change under it stops here instead of landing elsewhere.
g900b-source: $(G9B_STAMPS)/source.done
$(G9B_STAMPS)/source.done: $(G9B_STAMPS)/source.hash
	rm -rf $(G9B_SRC)
	mkdir -p $(G9B_SRC)
	cp -r rtl model tb $(G9B_SRC)/
	rm -rf $(G9B_SRC)/model/__pycache__
	patch -d $(G9B_SRC) -p1 -F0 --batch --forward --no-backup-if-mismatch -i $(CURDIR)/$(G9B_PATCH)
	touch $@

# Reference model tests on the patched model
g900b-model: $(G9B_STAMPS)/source.done
	python3 -m pytest -q -p no:cacheprovider $(G9B_SRC)/model/test_model.py

# Synthesis of the patched RTL at the grade's clock
g900b-synth: $(G9B_STAMPS)/synth.done
$(G9B_STAMPS)/synth.done: $(G9B_STAMPS)/synth.hash $(G9B_STAMPS)/source.done
	$(G9B_ORFS) clean_synth
	$(G9B_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# Hand-off views of stepping B, from the grade's constraints
G9B_VIEWS = build/900b/views
G9B_CHECK_DIR = build/900b/checks
G9B_VIEW_ARGS = DESIGN_CONFIG=$(G9_CONFIG) WORK_HOME=$(CURDIR)/build/900b/flow VIEWS_DIR=$(G9B_VIEWS) \
	VIEWS_WORK=build/900b/views_work VIEWS_SDC_PREFIX=g900_
G9B_SKEW_LIST = $(G9B_VIEWS)/lugger_iq_skew_buffers.txt
.PHONY: g900b-final views-900b signoff-900b-steps

# Stepping B from the grade's final database
g900b-final:
	$(MAKE) --no-print-directory g900b-source g900b-synth
	$(MAKE) --no-print-directory g900b-eco

$(G9B_SKEW_LIST): $(G9E_STAMPS)/eco.done flow/g900/skew_list.tcl
	@mkdir -p $(@D)
	LQ_ODB=$(G9E_RESULTS)/6_final.odb LQ_SKEW_LIST=$(CURDIR)/$@ openroad -exit -no_init -threads 1 flow/g900/skew_list.tcl

views-900b: $(G9E_STAMPS)/eco.done $(G9B_SKEW_LIST)
	$(MAKE) --no-print-directory -j $(VIEW_JOBS) views $(G9B_VIEW_ARGS)

# Stepping B's synthesized netlist with its register arrays named as in the grade's netlist, which
# the routed netlist keeps; the sign-off command matches registers by name (eco/900b/name_like.py)
G9B_SYNTH_NETLIST = $(G9B_SYNTH_WORK)/results/asap7/lugger_iq/base/1_2_yosys.v
G9B_NAMED_NETLIST = $(G9B_SYNTH_WORK)/results/asap7/lugger_iq/base/1_2_yosys_grade_names.v
$(G9B_NAMED_NETLIST): $(G9B_SYNTH_NETLIST) $(G9_RESULTS)/1_2_yosys.v eco/900b/name_like.py
	python3 eco/900b/name_like.py --like $(G9_RESULTS)/1_2_yosys.v --netlist $(G9B_SYNTH_NETLIST) --out $@.tmp
	mv $@.tmp $@

# Sign-off of stepping B
# The grade's steps, with stepping B's configuration and RTL. Its chains must equal the grade's,
# so the shift check's chain map is compared with the grade's, comment lines aside.
signoff-900b-steps: $(G9B_SKEW_LIST) $(G9B_NAMED_NETLIST)
	LQ_SDC_PREFIX=g900_ LQ_SKEW_LIMIT=55.5 LQ_INSERTION_LIMIT=300 LQ_SKEW_LIST=$(CURDIR)/$(G9B_SKEW_LIST) \
	$(MAKE) --no-print-directory signoff-steps $(G9B_VIEW_ARGS) CHECK_DIR=$(G9B_CHECK_DIR) \
		'SIGNOFF_RUN=signoff run signoff/lugger_iq_900b.toml $(SIGNOFF_FLAGS)' 'BASE_CHECKS=$(G9_CHECKS)' \
		'BASE_CHECK_scan_shift=python3 scripts/scan_shift_sim.py --work $(G9B_CHECK_DIR)/scan_shift --lengths 374,375 --chain-map $(G9B_VIEWS)/lugger_iq_chains.txt $(G9B_VIEWS)/lugger_iq.v && diff <(grep -v "^\#" $(G9_VIEWS)/lugger_iq_chains.txt) <(grep -v "^\#" $(G9B_VIEWS)/lugger_iq_chains.txt) && echo "scan shift: chain map equal to the grade'"'"'s"' \
		'BASE_CHECK_reset_rtl=scripts/reset_sim.sh --design design_900b.json --work $(G9B_CHECK_DIR)/reset_rtl rtl' \
		'BASE_CHECK_pins=python3 scripts/check_pins.py $(G9B_VIEWS)/lugger_iq.lef flow/g900/pins_1_0.txt'
