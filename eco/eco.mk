ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_TREE = build/eco/tree
ECO_PATCH = eco/clip_status.patch
ECO_FROZEN = rtl model tb tests design.json
ECO_CONFIG = signoff/baq_chip_eco1.toml
ECO_SIGNOFF_OUT = build/signoff/eco1
PYTHON ?= python3
SIGNOFF ?= signoff

ECO_BAD = build/eco/bad
ECO_NETLIST ?= build/flow/results/ihp-sg13g2/baq_chip/eco1/6_final.v
RELEASE_NETLIST ?= build/flow/results/ihp-sg13g2/baq_chip/base/6_final.v

.PHONY: eco-tree eco-tree-bad eco-model eco-cases-check eco-function eco-function-ci eco-gates eco-gates-bad

# the frozen sources with the first ECO applied
eco-tree:
	rm -f $(ECO_ROOT)/$(ECO_TREE)/design.json
	$(MAKE) --no-print-directory -f $(ECO_ROOT)/eco/eco.mk $(ECO_ROOT)/$(ECO_TREE)/design.json

# A hunk that needs fuzz or an offset fails too, since either means that the frozen tree has moved.
$(ECO_ROOT)/$(ECO_TREE)/design.json: $(ECO_ROOT)/$(ECO_PATCH) $(ECO_ROOT)/eco/tree_design.py \
  $(shell cd $(ECO_ROOT) && find $(ECO_FROZEN) -type f -not -name '*.pyc' | sed 's|^|$(ECO_ROOT)/|')
	cd $(ECO_ROOT) && rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cd $(ECO_ROOT) && cp -r $(ECO_FROZEN) $(ECO_TREE)/ && find $(ECO_TREE) -name __pycache__ -prune -exec rm -rf {} +
	cd $(ECO_ROOT) && patch -p1 -d $(ECO_TREE) --batch --forward --fuzz=0 --no-backup-if-mismatch \
	  < $(ECO_PATCH) > $(ECO_TREE).patch.log || { cat $(ECO_TREE).patch.log; rm $(ECO_TREE)/design.json; exit 1; }
	@cd $(ECO_ROOT) && if grep -Eq 'offset|fuzz' $(ECO_TREE).patch.log; then cat $(ECO_TREE).patch.log; \
	  rm $(ECO_TREE)/design.json; echo "eco-tree: $(ECO_PATCH) does not apply cleanly"; exit 1; fi
	cd $(ECO_ROOT) && $(PYTHON) eco/tree_design.py $(ECO_TREE)

# one line added above the patch's first hunk in config_ring.sv must stop the tree
eco-tree-bad:
	cd $(ECO_ROOT) && rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD)/eco
	cd $(ECO_ROOT) && cp -r $(ECO_FROZEN) $(ECO_BAD)/ && cp eco/eco.mk eco/tree_design.py $(ECO_PATCH) $(ECO_BAD)/eco/
	cd $(ECO_ROOT) && sed -i '1i // moved' $(ECO_BAD)/rtl/config_ring.sv
	@if $(MAKE) --no-print-directory -f $(ECO_ROOT)/$(ECO_BAD)/eco/eco.mk eco-tree > $(ECO_ROOT)/$(ECO_BAD).log 2>&1; then \
	  cat $(ECO_ROOT)/$(ECO_BAD).log; echo "$@: the patch went onto a moved tree"; exit 1; fi
	@grep -q 'does not apply cleanly' $(ECO_ROOT)/$(ECO_BAD).log || { cat $(ECO_ROOT)/$(ECO_BAD).log; \
	  echo "$@: eco-tree failed, but not for the expected reason"; exit 1; }
	@echo "$@: failed as expected"

# model self-checks and case files of the patched copy
eco-model: $(ECO_ROOT)/$(ECO_TREE)/design.json
	cd $(ECO_ROOT)/$(ECO_TREE) && $(PYTHON) model/test_model.py

eco-cases-check: $(ECO_ROOT)/$(ECO_TREE)/design.json
	cd $(ECO_ROOT)/$(ECO_TREE) && $(PYTHON) model/gen_cases.py --check

# lock, design, bench, coverage and mutants of the patched copy
eco-function: $(ECO_ROOT)/$(ECO_TREE)/design.json
	cd $(ECO_ROOT) && $(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out $(ECO_SIGNOFF_OUT)/function

eco-function-ci: $(ECO_ROOT)/$(ECO_TREE)/design.json
	cd $(ECO_ROOT) && $(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_SIGNOFF_OUT)/ci

# the clip case on the ECO's final netlist, and on the release's, which has no clip bits
eco-gates: $(ECO_ROOT)/$(ECO_TREE)/design.json
	cd $(ECO_ROOT) && $(PYTHON) scripts/gate_bench.py --netlist $(ECO_NETLIST) --tree $(ECO_TREE) \
	  --work build/eco/gates clip

eco-gates-bad: $(ECO_ROOT)/$(ECO_TREE)/design.json
	@mkdir -p $(ECO_ROOT)/build/eco
	@if cd $(ECO_ROOT) && $(PYTHON) scripts/gate_bench.py --netlist $(RELEASE_NETLIST) --tree $(ECO_TREE) \
	  --work build/eco/gates_bad clip > build/eco/gates_bad.out 2>&1; then cat build/eco/gates_bad.out; \
	  echo "$@: the release's netlist passed the clip case"; exit 1; fi
	@cd $(ECO_ROOT) && cat build/eco/gates_bad.out && grep -q 'clip FAIL, BENCH FAIL ring access' build/eco/gates_bad.out \
	  || { echo "$@: the run failed, but not at a ring read-back"; exit 1; }
	@echo "$@: failed as expected"
