# Lugger-IQ stepping B, a metal-only ECO on the 900 MHz grade

# Stepping B's database, reports and GDS are built as the flow's final steps in a folder of
# their own, from the grade's final routed database and the resynthesized netlist of the
# patched RTL.
G9E_WORK ?= $(CURDIR)/build/900b/flow
G9E_RESULTS = $(G9E_WORK)/results/asap7/lugger_iq/base
G9E_STAMPS = $(G9E_WORK)/stamps/900b
G9E_ECO_DIR ?= $(CURDIR)/build/900b_eco/work
G9E_START ?= $(G9_RESULTS)/6_final.odb
G9E_START_GDS ?= $(G9_RESULTS)/6_final.gds
G9E_START_NETLIST ?= $(G9_RESULTS)/6_final.v
G9E_OLD_NETLIST ?= $(G9_RESULTS)/1_2_yosys.v
G9E_NEW_NETLIST ?= $(CURDIR)/build/900b/synth/results/asap7/lugger_iq/base/1_2_yosys.v
G9E_THREADS = 4
G9E_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(G9_CONFIG) WORK_HOME=$(G9E_WORK) FLOW_VARIANT=base \
	NUM_CORES=$(G9E_THREADS) 'DONT_USE_CELLS=$(DONT_USE)'

# Kit views
G9E_PLATFORM = $(FLOW_HOME)/platforms/asap7
G9E_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(G9E_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
G9E_LEFS = $(G9E_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(G9E_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(G9E_PLATFORM)/lef/fakeregfile_64x64.lef
G9E_LYT = $(G9E_PLATFORM)/KLayout/asap7.lyt
G9E_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Layers of the reused masks, and the layers that the change may route on
# Where the change cannot be routed below M5, G9E_ROUTE_TOP=M7 with G9E_HELD_LAYERS="V7 M8 V8 M9"
# frees every signal layer and keeps the base layers. The sign-off configuration's [frozen]
# layers must then follow. Run g900b-eco-clean after changing any of these.
G9E_HELD_LAYERS ?= V4 M5 V5 M6 V6 M7 V7 M8 V8 M9
G9E_ROUTE_BOTTOM ?= M2
G9E_ROUTE_TOP ?= M4
# Nets below the top layer that may be routed again beside the changed ones
G9E_REROUTE ?=

G9E_SCRIPTS = eco/900b/netlist.py eco/900b/derive.py eco/900b/wires.py eco/900b/apply.py \
	eco/900b/route.py eco/900b/splice.py eco/900b/check.py eco/900b/check_masks.py eco/900b/record.py eco/900b/prove.py eco/900b/run.py \
	flow/g900b_eco.mk

.PHONY: g900b-derive g900b-eco g900b-eco-clean

# Each step's log is kept beside its output, and a failing step stops the recipe.
$(G9E_ECO_DIR)/patch.json $(G9E_ECO_DIR)/eco.odb $(G9E_STAMPS)/eco.done: SHELL = /bin/bash

# Patch from the changed cones of the two netlists
g900b-derive: $(G9E_ECO_DIR)/patch.json
$(G9E_ECO_DIR)/patch.json: $(G9E_OLD_NETLIST) $(G9E_NEW_NETLIST) eco/900b/netlist.py eco/900b/derive.py
	@mkdir -p $(G9E_ECO_DIR)
	set -o pipefail; python3 eco/900b/derive.py --old $(G9E_OLD_NETLIST) --new $(G9E_NEW_NETLIST) \
		--liberty $(G9E_LIBERTY) --work $(G9E_ECO_DIR)/derive --out $@.tmp 2>&1 | tee $(G9E_ECO_DIR)/derive.log
	mv $@.tmp $@

# Spare gates rewired, changed nets routed below M5 in up to three attempts with every other net
# held, and the result checked against the grade's database
# The old D nets that the patch reads must carry the old netlist's next state in the database.
$(G9E_ECO_DIR)/eco.odb: $(G9E_ECO_DIR)/patch.json $(G9E_START) $(G9E_START_NETLIST) $(G9E_SCRIPTS)
	rm -f $@
	set -o pipefail; python3 eco/900b/prove.py --netlist $(G9E_START_NETLIST) --reference $(G9E_OLD_NETLIST) \
		--patch $< --liberty $(G9E_LIBERTY) --work $(G9E_ECO_DIR)/prove_start \
		--report $(G9E_ECO_DIR)/prove_start.txt 2>&1 | tee $(G9E_ECO_DIR)/prove_start.log
	set -o pipefail; python3 eco/900b/run.py --start $(G9E_START) --patch $< --work $(G9E_ECO_DIR) \
		--lef $(G9E_LEFS) --bottom $(G9E_ROUTE_BOTTOM) --top $(G9E_ROUTE_TOP) --threads $(G9E_THREADS) \
		--reroute $(G9E_REROUTE) --out $@ 2>&1 | tee $(G9E_ECO_DIR)/run.log

# Final database, reports, GDS, mask check and change record
g900b-eco: $(G9E_STAMPS)/eco.done
$(G9E_STAMPS)/eco.done: $(G9E_ECO_DIR)/eco.odb $(G9E_START_GDS)
	@mkdir -p $(G9E_RESULTS) $(@D)
	rm -f $(G9E_RESULTS)/6_*
	cp $(G9E_ECO_DIR)/eco.odb $(G9E_RESULTS)/6_1_fill.odb
	cp $(G9_RESULTS)/6_final.sdc $(G9E_RESULTS)/6_1_fill.sdc
	cp $(G9_RESULTS)/6_final.sdc $(G9E_RESULTS)/6_final.sdc
	$(G9E_ORFS) do-6_report
	$(G9E_ORFS) do-gds

# Report slack on an extraction of the result, for the record of the run; sign-off judges it
	LQ_EXTRACT_ODB=$(G9E_RESULTS)/6_final.odb LQ_EXTRACT_SPEF=$(G9E_ECO_DIR)/timing.spef \
		LQ_EXTRACT_REPORT=stepping_b $(G9E_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_timing
	test -f $(G9E_RESULTS)/6_final.odb -a -f $(G9E_RESULTS)/6_final.gds -a -f $(G9E_RESULTS)/6_final.v
	set -o pipefail; python3 eco/900b/prove.py --netlist $(G9E_RESULTS)/6_final.v --reference $(G9E_NEW_NETLIST) \
		--patch $(G9E_ECO_DIR)/patch.json --liberty $(G9E_LIBERTY) --work $(G9E_ECO_DIR)/prove_final \
		--report $(G9E_ECO_DIR)/prove_final.txt 2>&1 | tee $(G9E_ECO_DIR)/prove_final.log
	set -o pipefail; $(G9E_PYTHON) eco/900b/check_masks.py --start $(G9E_START_GDS) --final $(G9E_RESULTS)/6_final.gds \
		--lyt $(G9E_LYT) --held $(G9E_HELD_LAYERS) --report $(G9E_ECO_DIR)/masks.txt \
		2>&1 | tee $(G9E_ECO_DIR)/masks.log
	grep -q '^result PASS' $(G9E_ECO_DIR)/masks.txt
	python3 eco/900b/record.py --patch $(G9E_ECO_DIR)/patch.json --plan $(G9E_ECO_DIR)/plan.json \
		--route $(G9E_ECO_DIR)/route.json --attempts $(G9E_ECO_DIR)/attempts.json \
		--check $(G9E_ECO_DIR)/check.txt --masks $(G9E_ECO_DIR)/masks.txt \
		--proofs $(G9E_ECO_DIR)/prove_start.txt $(G9E_ECO_DIR)/prove_final.txt \
		--start $(G9E_START) --out eco/900b/changes.txt
	touch $@

g900b-eco-clean:
	rm -rf $(G9E_ECO_DIR) $(G9E_STAMPS) $(G9E_RESULTS)/6_*
