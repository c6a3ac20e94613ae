# Continuous integration

PLACE_GP_DB = $(WORK_HOME)/results/asap7/lugger_iq/$(FLOW_VARIANT)/3_3_place_gp.odb

# A checkout without the locked files next to it gets lock as not applicable, and the
# other checks still decide the verdict. The placement checks skip cell legality on the
# global placement, because its cells are legalized only by detailed placement.
.PHONY: ci ci-model ci-rtl ci-layout ci-check-place ci-early ci-floorplan ci-g900 ci-900b
ci:
	@echo "ci: reference model and RTL sign-off of both steppings beside synthesis, floorplan and global placement"
	$(MAKE) --no-print-directory -j 5 --output-sync=line ci-model ci-rtl ci-layout ci-g900 ci-900b
	@echo "ci: placement checks, early sign-off and floorplan check on the global placement"
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-check-place ci-early ci-floorplan

# The production and 900 MHz configurations' locks are checked here with the design check,
# since a run that judges nothing fails where the locked files are absent. Stepping B's lock
# is checked with its bench.
ci-model:
	@echo "ci: reference model, script tests and the other configurations' locks"
	python3 -m pytest -q model/test_model.py tests/test_check_pins.py tests/test_route_gate.py tests/test_name_like.py
	signoff run signoff/lugger_iq_eco.toml --only lock,design --out build/signoff/ci_lock_eco
	signoff run signoff/lugger_iq_900.toml --only lock,design --out build/signoff/ci_lock_900

# Check macros, supplies and constraints on the global placement
ci-check-place:
	@echo "ci: macro, supply and constraint checks on the global placement"
	LQ_PLACE_DB=3_3_place_gp.odb $(ORFS) check-place

# Run the early sign-off on the global placement
ci-early:
	@echo "ci: early sign-off on the global placement"
	signoff run signoff/lugger_iq.toml --early $(PLACE_GP_DB) -j $(NUM_CORES) --out build/signoff/ci_early

# Check the floorplan and scan targets
ci-floorplan:
	@echo "ci: floorplan and scan targets"
	python3 scripts/check_floorplan.py $(PLACE_GP_DB)

# The bench, coverage and mutants run on their own cores while synthesis and placement run
CI_RTL_JOBS ?= 6
ci-rtl:
	@echo "ci: sign-off on the RTL"
	signoff run signoff/lugger_iq.toml --only lock,design,bench,coverage,mutants -j $(CI_RTL_JOBS) --out build/signoff/ci_rtl

# The flow's own steps must run one at a time, so the layout part leaves the job server
ci-layout:
	@echo "ci: synthesis, floorplan and global placement"
	$(MAKE) --no-print-directory -j 1 place_gp

# Synthesize the 900 MHz grade and hold its constraints to its limits on that netlist
ci-g900:
	@echo "ci: 900 MHz grade synthesis and early sign-off on its netlist"
	$(MAKE) --no-print-directory -j 1 g900-synth
	signoff run signoff/lugger_iq_900.toml --early $(G9_RESULTS)/1_2_yosys.v -j 2 --out build/signoff/ci_g900_early

# Apply stepping B's patch to a copy and run its model tests and bench there
CI_900B_JOBS ?= 2
ci-900b:
	@echo "ci: stepping B patch, reference model and bench"
	$(MAKE) --no-print-directory g900b-source g900b-model
	signoff run signoff/lugger_iq_900b.toml --only lock,design,bench -j $(CI_900B_JOBS) --out build/signoff/ci_900b
