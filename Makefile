SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG = signoff/baq_chip.toml
SIGNOFF_OUT = build/signoff

include flow/flow.mk
include checks.mk
include handoff.mk
include eco/eco.mk
include eco/eco1.mk

.DEFAULT_GOAL := ci

.PHONY: model cases cases-check function early ci signoff

# reference model and bench cases
model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# lock, design, bench, coverage and mutants
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# constraints and taps on the placed database
early: place
	$(SIGNOFF) run $(CONFIG) --early $(RESULTS_DIR)/3_place.odb

ci:
	bash scripts/ci_steps.sh

# full rebuild and sign-off, outside CI
# From a clean checkout: the release's flow to the sealed and filled GDS, its full signoff run and the project's
# checks on its database, and beside them the first ECO (release 1.2) on that database, its signoff run and the
# same checks on its database. The patched RTL is synthesised while the release is built, and the ECO's stages
# and sign-off run while the release's sign-off does. Every step runs even after a failure, and the target
# fails if any did. Each make below reads the makefiles afresh.
SIGNOFF_FULL_LOG = build/signoff_full.log

signoff:
	@mkdir -p build
	status=0; \
	{ $(MAKE) eco-tree eco1-synth > build/eco1_synth.log 2>&1; echo $$? > build/eco1_synth.rc; } & synthesis=$$!; \
	$(MAKE) route || status=1; \
	$(MAKE) gds route-image || status=1; \
	{ $(SIGNOFF) run $(CONFIG) --record > $(SIGNOFF_FULL_LOG) 2>&1; echo $$? > build/signoff_full.rc; } & release=$$!; \
	wait $$synthesis; [ "$$(cat build/eco1_synth.rc)" = 0 ] || status=1; \
	{ $(MAKE) eco1-layout eco1-gds && $(MAKE) eco1-signoff; } || status=1; \
	wait $$release; [ "$$(cat build/signoff_full.rc)" = 0 ] || status=1; \
	tail -1 $(SIGNOFF_FULL_LOG); \
	$(MAKE) -k check-floorplan scan-check scan-check-final checks report-clocks path-compare || status=1; \
	$(MAKE) -k eco1-checks || status=1; \
	exit $$status
