HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_PYTHON ?= $(or $(PYTHON),python3)
HANDOFF_OPENROAD ?= openroad
HANDOFF_THREADS ?= 3

# inputs: the signed-off database and signoff's output for it
HANDOFF_FLOW ?= $(HANDOFF_ROOT)/build/flow
HANDOFF_VARIANT ?= base
HANDOFF_RESULTS ?= $(HANDOFF_FLOW)/results/ihp-sg13g2/baq_chip/$(HANDOFF_VARIANT)
HANDOFF_TREE ?= $(HANDOFF_ROOT)
HANDOFF_TREE_TARGET ?=
HANDOFF_DATABASE ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS_IN ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_FLOORPLAN ?= $(HANDOFF_FLOW)/floorplan/floorplan.json
HANDOFF_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/baq_chip
HANDOFF_SDC_FUNC ?= $(HANDOFF_ROOT)/constraints/func.sdc
HANDOFF_SDC_SHIFT ?= $(HANDOFF_ROOT)/constraints/shift.sdc
HANDOFF_TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
HANDOFF_CELL_LEFS ?= $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
  $(foreach macro,$(HANDOFF_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
HANDOFF_DIE_UM ?= 2460
HANDOFF_SUPPLY_V ?= 1.2
HANDOFF_IR_SCALE ?= 1.25

# outputs
HANDOFF_DIR ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_WORK ?= $(HANDOFF_ROOT)/build/handoff_work

# Liberty of each corner: cells, pads, SRAMs (the SRAMs' fast view is characterized at -55 C)
# The cells' Liberty is the flow platform's copy, which the flow and signoff read. The kit's own (revision 0.1.4,
# against 0.1.3) changes flop and gate tables, and moved the worst slack of this chip by up to 40 ps.
HANDOFF_KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
HANDOFF_CELL_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_MACROS = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
handoff_libs = $(HANDOFF_CELL_LIBS)/sg13g2_stdcell_$(1).lib \
  $(HANDOFF_KIT_LIBS)/sg13g2_io/lib/sg13g2_io_$(2).lib \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_KIT_LIBS)/sg13g2_sram/lib/$(macro)_$(3).lib)
HANDOFF_LIBERTY_slow = $(call handoff_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
HANDOFF_LIBERTY_typical = $(call handoff_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
HANDOFF_LIBERTY_fast = $(call handoff_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)

# signoff's parasitics of each RC corner
HANDOFF_SPEF_slow = slow_1p08V_125C
HANDOFF_SPEF_typical = typ_1p20V_25C
HANDOFF_SPEF_fast = fast_1p32V_m40C
HANDOFF_CORNERS = slow typical fast

HANDOFF_SAIF = $(HANDOFF_DIR)/activity/baq_chip_virus.saif
HANDOFF_IR = $(HANDOFF_DIR)/ir

.PHONY: virus-activity ir-maps handoff handoff-check handoff-check-bad

# The flow's files are never prerequisites here: flow.mk has rules for them and would rebuild the flow
# in place. Every target is rebuilt when asked, and only the simulator and its run are kept between calls.

# virus activity on the final netlist
virus-activity: $(HANDOFF_TREE_TARGET)
	@mkdir -p $(dir $(HANDOFF_SAIF))
	cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/virus_activity.py --database $(HANDOFF_DATABASE) \
	  --tree $(abspath $(HANDOFF_TREE)) \
	  --sdc $(HANDOFF_SDC_FUNC) --out $(HANDOFF_SAIF) --work $(HANDOFF_WORK)/activity --threads $(HANDOFF_THREADS) \
	  > $(basename $(HANDOFF_SAIF)).txt 2>&1 || { cat $(basename $(HANDOFF_SAIF)).txt; rm -f $(HANDOFF_SAIF); exit 1; }
	@cat $(basename $(HANDOFF_SAIF)).txt

# static IR maps from signoff's solution
ir-maps:
	@mkdir -p $(HANDOFF_WORK)
	DATABASE=$(HANDOFF_DATABASE) LAYOUT_JSON=$(HANDOFF_WORK)/ir_layout.json $(HANDOFF_OPENROAD) -no_init -threads 1 \
	  -exit $(HANDOFF_ROOT)/scripts/ir_map_layout.tcl > $(HANDOFF_WORK)/ir_layout.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/ir_layout.log; exit 1; }
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/ir_map.py --ir $(HANDOFF_SIGNOFF)/ir --layout $(HANDOFF_WORK)/ir_layout.json \
	  --floorplan $(HANDOFF_FLOORPLAN) --volts $(HANDOFF_SUPPLY_V) --scale $(HANDOFF_IR_SCALE) --out $(HANDOFF_IR)

# GDS, netlists, abstract, timing models (one session per corner), parasitics and constraints
handoff: virus-activity ir-maps
	mkdir -p $(addprefix $(HANDOFF_DIR)/,gds netlist lef lib spef sdc) $(HANDOFF_WORK)
	cp $(HANDOFF_GDS_IN) $(HANDOFF_DIR)/gds/baq_chip.gds
	DATABASE=$(HANDOFF_DATABASE) NETLIST=$(HANDOFF_DIR)/netlist/baq_chip.v \
	  NETLIST_PG=$(HANDOFF_DIR)/netlist/baq_chip_pg.v LEF=$(HANDOFF_DIR)/lef/baq_chip.lef \
	  $(HANDOFF_OPENROAD) -no_init -threads 1 -exit $(HANDOFF_ROOT)/scripts/handoff_views.tcl \
	  > $(HANDOFF_WORK)/views.log 2>&1 || { tail -5 $(HANDOFF_WORK)/views.log; exit 1; }
	grep -q HANDOFF_VIEWS_DONE $(HANDOFF_WORK)/views.log
	$(foreach corner,$(HANDOFF_CORNERS),rm -f $(HANDOFF_DIR)/lib/baq_chip_$(corner)*.lib; \
	  LIBERTY="$(HANDOFF_LIBERTY_$(corner))" DATABASE=$(HANDOFF_DATABASE) SDC=$(HANDOFF_SDC_FUNC) \
	  SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_SPEF_$(corner)).spef LIBRARY=baq_chip_$(corner) \
	  RAW_MODEL=$(HANDOFF_WORK)/model_$(corner).lib FACTS=$(HANDOFF_WORK)/model_$(corner).facts \
	  $(HANDOFF_OPENROAD) -no_init -threads 1 -exit $(HANDOFF_ROOT)/scripts/handoff_timing_model.tcl \
	  > $(HANDOFF_WORK)/model_$(corner).log 2>&1 \
	  && grep -q HANDOFF_MODEL_DONE $(HANDOFF_WORK)/model_$(corner).log \
	  || { tail -5 $(HANDOFF_WORK)/model_$(corner).log; exit 1; }; \
	  $(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/handoff_liberty.py --raw $(HANDOFF_WORK)/model_$(corner).lib \
	  --facts $(HANDOFF_WORK)/model_$(corner).facts --pads $(word 2,$(HANDOFF_LIBERTY_$(corner))) \
	  --out $(HANDOFF_DIR)/lib/baq_chip_$(corner).lib --out-early $(HANDOFF_DIR)/lib/baq_chip_$(corner)_early.lib \
	  || exit 1;)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_SPEF_$(corner)).spef \
	  $(HANDOFF_DIR)/spef/baq_chip_$(HANDOFF_SPEF_$(corner)).spef;)
	cp $(HANDOFF_SDC_FUNC) $(HANDOFF_DIR)/sdc/func.sdc
	cp $(HANDOFF_SDC_SHIFT) $(HANDOFF_DIR)/sdc/shift.sdc
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

# each view read by the tool that uses it, and its timing held to signoff's and to the output window
HANDOFF_CHECK = cd $(HANDOFF_ROOT)/scripts && $(HANDOFF_PYTHON) handoff_check.py --tech-lef $(HANDOFF_TECH_LEF) \
  --cell-lefs $(HANDOFF_CELL_LEFS) --die-um $(HANDOFF_DIE_UM) --database $(HANDOFF_DATABASE) \
  --signoff $(HANDOFF_SIGNOFF) --threads $(HANDOFF_THREADS) \
  $(foreach corner,$(HANDOFF_CORNERS),--liberty-$(corner) $(HANDOFF_LIBERTY_$(corner)) \
  --spef-$(corner) baq_chip_$(HANDOFF_SPEF_$(corner)).spef --signoff-corner-$(corner) $(HANDOFF_SPEF_$(corner)))

handoff-check:
	$(HANDOFF_CHECK) --handoff $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check

# A copy of the hand-off with every view spoilt must fail on each of them. One supply pad of the power-aware
# netlist becomes the other supply's, so that it still links and only the count per kind tells.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
handoff-check-bad:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	cp -r $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/ir $(HANDOFF_BAD)/
	mkdir -p $(HANDOFF_BAD)/netlist $(HANDOFF_BAD)/spef $(HANDOFF_BAD)/lib $(HANDOFF_BAD)/lef $(HANDOFF_BAD)/gds \
	  $(HANDOFF_BAD)/activity
	sed 's/^endmodule/endmodul/' $(HANDOFF_DIR)/netlist/baq_chip.v > $(HANDOFF_BAD)/netlist/baq_chip.v
	sed '0,/^ sg13g2_IOPadVdd /s// sg13g2_IOPadVss /' $(HANDOFF_DIR)/netlist/baq_chip_pg.v > $(HANDOFF_BAD)/netlist/baq_chip_pg.v
	for spef in $(HANDOFF_DIR)/spef/*.spef; do head -c 1000000 $$spef > $(HANDOFF_BAD)/spef/$$(basename $$spef); done
	for side in '' _early; do cp $(HANDOFF_DIR)/lib/baq_chip_slow$$side.lib $(HANDOFF_BAD)/lib/; \
	  for corner in typical fast; do sed "s/baq_chip_slow/baq_chip_$$corner/" $(HANDOFF_DIR)/lib/baq_chip_slow$$side.lib \
	  > $(HANDOFF_BAD)/lib/baq_chip_$$corner$$side.lib; done; done
	sed 's/SIZE 2460 BY 2460/SIZE 2460 BY/' $(HANDOFF_DIR)/lef/baq_chip.lef > $(HANDOFF_BAD)/lef/baq_chip.lef
	head -c 1000000 $(HANDOFF_DIR)/gds/baq_chip.gds > $(HANDOFF_BAD)/gds/baq_chip.gds
	head -c 1000000 $(HANDOFF_SAIF) > $(HANDOFF_BAD)/activity/baq_chip_virus.saif
	printf 'not a picture' > $(HANDOFF_BAD)/ir/ir_VSS.png
	@if $(HANDOFF_CHECK) --handoff $(HANDOFF_BAD) --work $(HANDOFF_WORK)/check_bad > $(HANDOFF_WORK)/check_bad.out 2>&1; \
	  then cat $(HANDOFF_WORK)/check_bad.out; echo "handoff-check-bad: the check passed a spoilt hand-off"; exit 1; fi
	@cat $(HANDOFF_WORK)/check_bad.out
	@grep -q '^handoff-check: 0 passed, 9 failed' $(HANDOFF_WORK)/check_bad.out \
	  || { echo "handoff-check-bad: not every spoilt view failed"; exit 1; }
	@echo "handoff-check-bad: failed as expected"
