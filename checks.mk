CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECKS_PYTHON ?= $(or $(PYTHON),python3)
CHECKS_WORK = $(CHECKS_ROOT)/build/checks
CHECKS_RESULTS = $(or $(RESULTS_DIR),$(CHECKS_ROOT)/build/flow/results/ihp-sg13g2/baq_chip/base)
CHECK = cd $(CHECKS_ROOT) && RESULTS_DIR=$(CHECKS_RESULTS) $(CHECKS_PYTHON) scripts
IR_REPORT ?= build/signoff/baq_chip/report.json

.PHONY: checks checks-bad fourstate fourstate-bad clock-tree clock-tree-bad output-window output-window-bad \
  virus-power virus-power-bad ir-margin ir-margin-bad signal-layers signal-layers-bad

checks: fourstate clock-tree output-window virus-power ir-margin signal-layers
checks-bad: fourstate-bad clock-tree-bad output-window-bad virus-power-bad ir-margin-bad signal-layers-bad

# A bad input must fail with the reason given, not merely fail.
define expect_failure
	@mkdir -p $(CHECKS_WORK)
	@if $(1) > $(CHECKS_WORK)/$@.out 2>&1; then cat $(CHECKS_WORK)/$@.out; echo "$@: the check passed a bad input"; exit 1; fi
	@cat $(CHECKS_WORK)/$@.out
	@grep -Eq '$(2)' $(CHECKS_WORK)/$@.out || { echo "$@: the check failed, but not for the expected reason"; exit 1; }
	@echo "$@: failed as expected"
endef

# four-state outputs after reset
fourstate:
	$(CHECK)/check_fourstate.py $(FOURSTATE_ARGS)

fourstate-bad:
	$(call expect_failure,$(CHECK)/check_fourstate.py --work build/checks/fourstate_bad \
	  --patch tests/cases/check_fourstate_bad.patch,^FAIL fourstate: [1-9][0-9]* unknown)

# clk_core insertion and skew in both modes
clock-tree:
	$(CHECK)/check_clock_tree.py

# the placed database has no tree yet, so its ideal clock net must fail
clock-tree-bad:
	$(call expect_failure,$(CHECK)/check_clock_tree.py --work build/checks/clock_tree_bad \
	  --odb $(CHECKS_RESULTS)/3_place.odb,^FAIL clock-tree: no clock tree)

# forwarded clock against the recorder's window
output-window:
	$(CHECK)/check_output_window.py

# a 0.5 ns window cannot hold c - d with 0.5 ns of margin on both sides
output-window-bad:
	$(call expect_failure,$(CHECK)/check_output_window.py --work build/checks/output_window_bad \
	  --window 1.0 1.5,^FAIL output-window: [a-z]+: (margin|c - d is outside))

# virus power against the workload's on one netlist
virus-power:
	$(CHECK)/check_virus_power.py $(VIRUS_ARGS)

virus-power-bad:
	$(call expect_failure,$(CHECK)/check_virus_power.py --swap,^FAIL virus-power: the virus draws no more)

# IR drop at 1.25 times the virus power
ir-margin:
	$(CHECK)/check_ir_margin.py --report $(IR_REPORT)

ir-margin-bad:
	$(call expect_failure,$(CHECK)/check_ir_margin.py --report tests/cases/check_ir_margin_bad_report.json,^FAIL ir-margin: VSS drops)

# signal wires on Metal1 to Metal5, in place of signoff's top_layer item, which counts the chip's bond pad pins
signal-layers:
	$(CHECK)/check_signal_layers.py --def $(CHECKS_RESULTS)/6_final.def

signal-layers-bad:
	$(call expect_failure,$(CHECK)/check_signal_layers.py --def tests/cases/check_signal_layers_bad.def,^FAIL signal-layers: [1-9][0-9]* faults)
