SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG = signoff/baq_chip.toml
SIGNOFF_OUT = build/signoff

include flow/flow.mk
include checks.mk
include handoff.mk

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
# From a clean checkout: the flow to the sealed and filled GDS, the full signoff run and the project's checks on
# its database. Every step runs even after a failure, and the target fails if any did. Each make below reads the
# makefiles afresh.
SIGNOFF_FULL_LOG = build/signoff_full.log

signoff:
	@mkdir -p build
	status=0; \
	$(MAKE) route || status=1; \
	$(MAKE) gds route-image || status=1; \
	$(SIGNOFF) run $(CONFIG) --record > $(SIGNOFF_FULL_LOG) 2>&1 || status=1; \
	tail -1 $(SIGNOFF_FULL_LOG); \
	$(MAKE) -k check-floorplan scan-check scan-check-final checks report-clocks path-compare || status=1; \
	exit $$status
