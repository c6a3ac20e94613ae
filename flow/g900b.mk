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
