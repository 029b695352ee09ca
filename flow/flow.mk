PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
WORK_HOME ?= $(PROJECT_DIR)/build/flow
RESULTS_DIR = $(WORK_HOME)/results/ihp-sg13g2/baq_chip/base
LOG_DIR = $(WORK_HOME)/logs/ihp-sg13g2/baq_chip/base
REPORTS_DIR = $(WORK_HOME)/reports/ihp-sg13g2/baq_chip/base
FLOORPLAN_DIR = $(WORK_HOME)/floorplan
SETTINGS_DIR = $(WORK_HOME)/settings
STAMP_DIR = $(WORK_HOME)/stamps
OPENROAD ?= openroad
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)

ORFS_ARGS = DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(WORK_HOME)
ifneq ($(VERILOG_FILES),)
  ORFS_ARGS += VERILOG_FILES="$(VERILOG_FILES)"
endif
ifneq ($(SDC_FILE),)
  ORFS_ARGS += SDC_FILE=$(SDC_FILE)
endif
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(ORFS_ARGS)

SYNTH_SETTINGS = VERILOG_FILES SDC_FILE SYNTH_HDL_FRONTEND LIB_FILES ADDITIONAL_LIBS DONT_USE_CELLS \
  ABC_AREA ABC_CLOCK_PERIOD_IN_PS SYNTH_HIERARCHICAL SYNTH_ARGS SYNTH_CANONICALIZE_TCL
FLOORPLAN_SETTINGS = DIE_AREA CORE_AREA CORNERS SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS \
  FOOTPRINT_TCL MACRO_PLACEMENT_TCL MACRO_PLACE_HALO PDN_TCL POST_PDN_TCL MAKE_TRACKS FASTROUTE_TCL \
  REMOVE_ABC_BUFFERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER POST_FLOORPLAN_TCL
PLACE_SETTINGS = PLACE_DENSITY DONT_BUFFER_PORTS GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN POST_GLOBAL_PLACE_TCL
CTS_SETTINGS = CTS_CLUSTER_SIZE CTS_BUF_DISTANCE PRE_CTS_TCL SKIP_CTS_REPAIR_TIMING POST_CTS_TCL TREE_SDC_FILE \
  HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN CLOCK_TRUNK_LEVELS CLOCK_OUT_DELAY_CELLS \
  CLOCK_CORE_WINDOW CLOCK_SAMPLE_WINDOW
ECO_SETTINGS = ECO_SETUP_MARGIN ECO_CLOCK_SLEW ECO_CLOCK_SLEW_TYP ECO_TAP_HOLD ECO_SCAN_HOLD_MARGIN ECO_FINAL_HOLD_MARGIN \
  ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_RC_MAX ECO_RC_MIN
ROUTE_SETTINGS = PRE_GLOBAL_ROUTE_TCL POST_GLOBAL_ROUTE_TCL SKIP_ANTENNA_REPAIR FILL_CELLS \
  MAX_REPAIR_ANTENNAS_ITER_DRT DETAILED_ROUTE_END_ITERATION

FLOORPLAN_SCRIPTS = $(addprefix $(PROJECT_DIR)/flow/,pad_ring.tcl macros.tcl pdn.tcl hooks/post_pdn.tcl \
  hooks/make_tracks.tcl hooks/fastroute.tcl hooks/scan_replace.tcl)

.PHONY: synth floorplan place cts grt route eco final gds images route-image report-cts report-clocks report-place check-floorplan check-floorplan-bad FORCE

synth: $(STAMP_DIR)/synth
floorplan: $(STAMP_DIR)/floorplan
place: $(STAMP_DIR)/place
cts: $(STAMP_DIR)/cts
grt: $(STAMP_DIR)/grt
route: $(STAMP_DIR)/route
eco: $(STAMP_DIR)/eco
final: $(STAMP_DIR)/final
gds: $(STAMP_DIR)/gds

# A settings file is rewritten only when a value changes, so that it dates its stage's inputs.
$(SETTINGS_DIR)/%.txt: FORCE
	@mkdir -p $(dir $@)
	@$(ORFS) $(addprefix print-,$($(shell echo $* | tr a-z A-Z)_SETTINGS)) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

RTL_FILES = $(or $(VERILOG_FILES),$(wildcard $(PROJECT_DIR)/rtl/*.sv))
CONSTRAINTS = $(or $(SDC_FILE),$(PROJECT_DIR)/constraints/func.sdc)

$(STAMP_DIR)/synth: $(SETTINGS_DIR)/synth.txt $(RTL_FILES) $(CONSTRAINTS) $(PROJECT_DIR)/flow/hooks/synth_canonicalize.tcl
	$(ORFS) clean_synth
	$(ORFS) synth
	@mkdir -p $(dir $@) && touch $@

$(FLOORPLAN_DIR)/floorplan.json: $(STAMP_DIR)/synth $(PROJECT_DIR)/flow/floorplan.py
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 $(PYTHON) $(PROJECT_DIR)/flow/floorplan.py \
	  --netlist $(RESULTS_DIR)/1_2_yosys.v \
	  --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --out $(FLOORPLAN_DIR)
	cp $(FLOORPLAN_DIR)/synth_counts.txt $(WORK_HOME)/synth_counts.txt

$(SETTINGS_DIR)/floorplan.txt: $(FLOORPLAN_DIR)/floorplan.json

$(STAMP_DIR)/floorplan: $(FLOORPLAN_DIR)/floorplan.json $(SETTINGS_DIR)/floorplan.txt $(FLOORPLAN_SCRIPTS)
	$(ORFS) clean_floorplan
	$(ORFS) floorplan
	@touch $@

$(STAMP_DIR)/place: $(STAMP_DIR)/floorplan $(SETTINGS_DIR)/place.txt
	$(ORFS) clean_place
	$(ORFS) place
	@touch $@

# Later stages run through the do- targets, which skip the stock flow's own file dates: the stamps
# above already order the stages, and an RTL edit must not start synthesis halfway down.
$(STAMP_DIR)/cts: $(STAMP_DIR)/place $(SETTINGS_DIR)/cts.txt $(addprefix $(PROJECT_DIR)/flow/hooks/,pre_cts.tcl \
  post_cts.tcl balance_clocks.tcl) $(PROJECT_DIR)/flow/repair_mode.tcl $(PROJECT_DIR)/constraints/shift.sdc
	$(ORFS) clean_cts
	$(ORFS) do-cts
	cp $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/4_2_cts_func.odb
	$(call repair_mode,4_2_cts_func.odb,4_3_cts_shift.odb,shift,-hold)
	$(call repair_mode,4_3_cts_shift.odb,4_4_cts_func.odb,func,-setup -hold)
	$(call repair_mode,4_4_cts_func.odb,4_5_cts_check.odb,shift,none)
	cp $(RESULTS_DIR)/4_4_cts_func.odb $(RESULTS_DIR)/4_cts.odb
	@touch $@

# One session holds one set of constraints, so the scan shift mode is repaired in a session of its own after
# the tree step, and the functional mode again after it: (input, output, mode, repair_timing arguments).
HOLD_MARGIN_ARGS = -hold_margin $(or $(HOLD_SLACK_MARGIN),0.1)
define repair_mode
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/repair_mode.tcl RUN_LOG_NAME_STEM=$(basename $(2)) \
	  REPAIR_IN=$(1) REPAIR_OUT=$(2) REPAIR_SDC=$(PROJECT_DIR)/constraints/$(3).sdc \
	  REPAIR_ARGS="$(if $(filter none,$(4)),none,$(4) $(HOLD_MARGIN_ARGS))" \
	  REPAIR_SCAN_HOLD=$(if $(and $(filter shift,$(3)),$(filter-out none,$(4))),1,0) > $(LOG_DIR)/$(basename $(2)).out 2>&1
	grep -q REPAIR_MODE_DONE $(LOG_DIR)/$(basename $(2)).out
	grep REPAIR_MODE $(LOG_DIR)/$(basename $(2)).out
endef

$(STAMP_DIR)/grt: $(STAMP_DIR)/cts $(SETTINGS_DIR)/route.txt $(addprefix $(PROJECT_DIR)/flow/hooks/,pre_global_route.tcl route_layers.tcl \
  post_global_route.tcl)
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	@touch $@

$(STAMP_DIR)/route: $(STAMP_DIR)/grt
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@touch $@

# timing ECO on the routed database (flow/eco.tcl, then flow/eco_shift.tcl, which routes the nets that either
# round changed, then flow/eco_hold.tcl, which mends the last hold misses on the routed wires): it starts
# from the routed and filled database each time, so that it can be run again, and its result takes the
# place of 5_route.odb
# The setup margin covers the changed nets, which are timed on their global routes. Slew and capacitance are
# repaired to 20% inside the limits (run r10: up to 12% over once routed). A clock pin is mended at 0.22 ns at
# slow or 0.135 ns at typical, 10% inside signoff's 150 ps. The RC factors scale the capacitance as signoff
# does for its maximum and minimum RC against the nominal extraction rules (its corners check's note).
export ECO_SETUP_MARGIN ?= 0.1
export ECO_CLOCK_SLEW ?= 0.22
export ECO_CLOCK_SLEW_TYP ?= 0.135
# the least shift hold slack off the scan inputs that a tap delay cell may leave (flow/eco_shift.tcl)
export ECO_TAP_HOLD ?= 0.03
# hold margin at scan data inputs and at the sample port registers' data pins in the shift round
# (flow/eco_shift.tcl)
export ECO_SCAN_HOLD_MARGIN ?= 0.13
# hold margin of the third round (flow/eco_hold.tcl), on the routed wires of the second
export ECO_FINAL_HOLD_MARGIN ?= 0.05
export ECO_SLEW_MARGIN ?= 20
export ECO_CAP_MARGIN ?= 20
export ECO_RC_MAX ?= 1.12
export ECO_RC_MIN ?= 0.88
$(STAMP_DIR)/eco: $(STAMP_DIR)/route $(SETTINGS_DIR)/eco.txt $(addprefix $(PROJECT_DIR)/flow/,eco.tcl eco_shift.tcl eco_hold.tcl eco_route.tcl \
  hooks/route_layers.tcl)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_extract ECO_IN=5_3_fillcell.odb \
	  ECO_EXTRACT=5_4_eco_before > $(LOG_DIR)/5_4_eco_extract.out 2>&1
	grep -q ECO_EXTRACT_DONE $(LOG_DIR)/5_4_eco_extract.out
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_IN=5_3_fillcell.odb \
	  ECO_SDC=5_route.sdc > $(LOG_DIR)/5_4_eco.out 2>&1
	grep -q ECO_DONE $(LOG_DIR)/5_4_eco.out
	grep "^ECO" $(LOG_DIR)/5_4_eco.out
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_5_eco_shift ECO_IN=5_4_eco.odb \
	  ECO_SDC=$(PROJECT_DIR)/constraints/shift.sdc CORNERS="slow fast typ" > $(LOG_DIR)/5_5_eco_shift.out 2>&1
	grep -q ECO2_DONE $(LOG_DIR)/5_5_eco_shift.out
	grep "^ECO2" $(LOG_DIR)/5_5_eco_shift.out
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_eco_hold ECO_IN=5_5_eco_shift.odb \
	  ECO_SDC=$(PROJECT_DIR)/constraints/shift.sdc CORNERS="slow fast typ" > $(LOG_DIR)/5_6_eco_hold.out 2>&1
	grep -q ECO3_DONE $(LOG_DIR)/5_6_eco_hold.out
	grep "^ECO3" $(LOG_DIR)/5_6_eco_hold.out
	cp $(RESULTS_DIR)/5_6_eco_hold.odb $(RESULTS_DIR)/5_route.odb
	@touch $@

$(STAMP_DIR)/final: $(STAMP_DIR)/eco
	$(ORFS) do-finish
	@touch $@

# final GDS
# The seal ring and the fill are added to the streamed GDS alone, in its top cell. The kit's filler fills
# TopMetal1 and TopMetal2 inside the seal ring, fill_metal.py Metal1 to Metal5 and fill_front_end.py the
# Activ and GatPoly. The kit's own Metal fill leaves Metal2 under its density minimum and its Activ fill
# takes far too long on this die.
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
DIE_SIZE = $(word 3,$(shell sed -n 's/^DIE_AREA: //p' $(SETTINGS_DIR)/floorplan.txt))

$(STAMP_DIR)/gds: $(STAMP_DIR)/final $(PROJECT_DIR)/flow/fill_metal.py $(PROJECT_DIR)/flow/fill_front_end.py
	$(ORFS) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(RESULTS_DIR)/6_1_merged.gds \
	  -rd output=$(RESULTS_DIR)/6_2_sealed.gds -rd width=$(DIE_SIZE) -rd height=$(DIE_SIZE) \
	  > $(LOG_DIR)/6_2_sealring.log 2>&1
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ -rd no_metal \
	  -rd output_file=$(RESULTS_DIR)/6_3_top_metal_fill.gds $(RESULTS_DIR)/6_2_sealed.gds \
	  > $(LOG_DIR)/6_3_top_metal_fill.log 2>&1
	$(KIT_KLAYOUT) -r $(PROJECT_DIR)/flow/fill_metal.py -rd input=$(RESULTS_DIR)/6_3_top_metal_fill.gds \
	  -rd output=$(RESULTS_DIR)/6_4_metal_fill.gds > $(LOG_DIR)/6_4_metal_fill.log 2>&1
	$(KIT_KLAYOUT) -r $(PROJECT_DIR)/flow/fill_front_end.py -rd input=$(RESULTS_DIR)/6_4_metal_fill.gds \
	  -rd output=$(RESULTS_DIR)/6_final.gds > $(LOG_DIR)/6_5_front_end_fill.log 2>&1
	@touch $@

# clock arrivals, skew and the recorder window, one corner to a session
CLOCK_REPORTS = $(foreach stage,4_cts 6_final,$(foreach corner,slow fast,$(REPORTS_DIR)/clock_$(stage)_$(corner).rpt))

$(REPORTS_DIR)/clock_4_cts_%.rpt: $(STAMP_DIR)/cts $(PROJECT_DIR)/flow/report_cts.tcl
$(REPORTS_DIR)/clock_6_final_%.rpt: $(STAMP_DIR)/final $(PROJECT_DIR)/flow/report_cts.tcl

$(CLOCK_REPORTS):
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_cts.tcl RUN_LOG_NAME_STEM=report_$(basename $(notdir $@)) \
	  REPORT_ODB=$(word 2,$(subst _, ,$(notdir $@)))_$(word 3,$(subst _, ,$(notdir $@))).odb \
	  CORNERS=$(lastword $(subst _, ,$(basename $(notdir $@)))) > $@.log 2>&1
	grep -q "^clk_out hold" $@.log
	mv $@.log $@

report-cts: $(filter %4_cts_slow.rpt %4_cts_fast.rpt,$(CLOCK_REPORTS))
report-clocks: $(filter %6_final_slow.rpt %6_final_fast.rpt,$(CLOCK_REPORTS))

# floorplan check on the placed database
$(WORK_HOME)/layout.json: $(STAMP_DIR)/place $(PROJECT_DIR)/flow/check_floorplan.py
	$(OPENROAD) -no_init -exit -python $(PROJECT_DIR)/flow/check_floorplan.py dump \
	  $(RESULTS_DIR)/2_floorplan.odb $(RESULTS_DIR)/3_place.odb $@ > $(WORK_HOME)/layout_dump.log 2>&1

check-floorplan: $(WORK_HOME)/layout.json $(SETTINGS_DIR)/floorplan.txt
	$(PYTHON) $(PROJECT_DIR)/flow/check_floorplan.py check $(WORK_HOME)/layout.json $(SETTINGS_DIR)/floorplan.txt

# The check must reject a layout that breaks the plan.
check-floorplan-bad:
	! $(PYTHON) $(PROJECT_DIR)/flow/check_floorplan.py check $(PROJECT_DIR)/tests/cases/floorplan_bad_layout.json \
	  $(PROJECT_DIR)/tests/cases/floorplan_bad_settings.txt

# layout pictures
LEF_FILES = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(shell sed -n 's/^ADDITIONAL_LEFS: //p' $(SETTINGS_DIR)/floorplan.txt)
IMAGE_DIR = $(WORK_HOME)/images

$(IMAGE_DIR)/%.def: $(RESULTS_DIR)/%.odb
	@mkdir -p $(dir $@)
	printf 'read_db %s\nwrite_def %s\n' $< $@ > $@.tcl
	$(OPENROAD) -no_init -exit $@.tcl > $@.log 2>&1

$(IMAGE_DIR)/%.png: $(IMAGE_DIR)/%.def $(PROJECT_DIR)/flow/layout_image.py
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/layout_image.py --def $< --lef $(LEF_FILES) --out $@

images: $(IMAGE_DIR)/2_floorplan.png $(IMAGE_DIR)/3_place.png

# routed chip, small enough for the README
$(IMAGE_DIR)/6_final.def: $(STAMP_DIR)/final

$(IMAGE_DIR)/baq_chip_routed.png: $(IMAGE_DIR)/6_final.def $(PROJECT_DIR)/flow/layout_image.py
	$(PYTHON_EXE) $(PROJECT_DIR)/flow/layout_image.py --def $< --lef $(LEF_FILES) --out $@ --width 900 \
	  --layers Metal4 Metal5

route-image: $(IMAGE_DIR)/baq_chip_routed.png

# timing, supply connections and congestion of the placed chip
$(REPORTS_DIR)/place_timing.rpt: $(STAMP_DIR)/place $(PROJECT_DIR)/flow/report_place.tcl
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place > $@.log 2>&1
	grep -q "report_place: done" $@.log
	mv $@.log $@

report-place: $(REPORTS_DIR)/place_timing.rpt

# scan shift through every chain of the placed netlist
.PHONY: scan-check scan-check-bad

$(STAMP_DIR)/place: $(PROJECT_DIR)/flow/hooks/scan_stitch.tcl

SCAN_DIR = $(WORK_HOME)/scan
SCAN_CHECK = $(PYTHON) $(PROJECT_DIR)/scripts/scan_shift.py --chains $(RESULTS_DIR)/scan_chains.json

# pad ring cells without a logic function stay out of the netlist
$(SCAN_DIR)/baq_chip_scan.v: $(STAMP_DIR)/place
	@mkdir -p $(dir $@)
	printf 'read_db %s\nwrite_verilog -remove_cells {bondpad_* sg13g2_Corner sg13g2_Filler* sg13g2_IOPad*Vdd sg13g2_IOPad*Vss} %s\n' \
	  $(RESULTS_DIR)/3_place.odb $@ > $@.tcl
	$(OPENROAD) -no_init -exit $@.tcl > $@.log 2>&1

scan-check: $(SCAN_DIR)/baq_chip_scan.v
	$(SCAN_CHECK) --netlist $< --work $(SCAN_DIR)/shift

# The check must fail on a chain that skips one flop.
scan-check-bad: $(SCAN_DIR)/baq_chip_scan.v
	@if $(SCAN_CHECK) --netlist $< --work $(SCAN_DIR)/broken --break-chain 2 > $(SCAN_DIR)/broken.log 2>&1; then \
	  cat $(SCAN_DIR)/broken.log; echo "scan-check-bad: the broken chain passed"; exit 1; fi
	grep "scan shift:" $(SCAN_DIR)/broken.log
	grep -q "scan shift: FAIL, [0-9]* mismatches" $(SCAN_DIR)/broken.log

# scan shift through every chain of the final netlist, with the ECO's delay cells and the tree
.PHONY: scan-check-final
$(SCAN_DIR)/baq_chip_final.v: $(STAMP_DIR)/final
	@mkdir -p $(dir $@)
	printf 'read_db %s\nwrite_verilog -remove_cells {bondpad_* sg13g2_Corner sg13g2_Filler* sg13g2_IOPad*Vdd sg13g2_IOPad*Vss sg13g2_fill_* sg13g2_antennanp} %s\n' \
	  $(RESULTS_DIR)/6_final.odb $@ > $@.tcl
	$(OPENROAD) -no_init -exit $@.tcl > $@.log 2>&1

scan-check-final: $(SCAN_DIR)/baq_chip_final.v
	$(SCAN_CHECK) --netlist $< --work $(SCAN_DIR)/shift_final

# the worst setup endpoints at global route, then the same endpoints on the routed and extracted chip
PATH_COMPARE = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/flow/path_compare.tcl CORNERS=slow
$(REPORTS_DIR)/paths_grt.txt: $(STAMP_DIR)/grt $(PROJECT_DIR)/flow/path_compare.tcl
	$(PATH_COMPARE) RUN_LOG_NAME_STEM=paths_grt COMPARE_ODB=5_1_grt.odb COMPARE_OUT=$@ > $@.log 2>&1
	grep -q "path_compare:" $@.log

$(REPORTS_DIR)/paths_final.txt: $(REPORTS_DIR)/paths_grt.txt $(STAMP_DIR)/final
	$(PATH_COMPARE) RUN_LOG_NAME_STEM=paths_final COMPARE_ODB=6_final.odb COMPARE_ENDPOINTS=$< COMPARE_OUT=$@ > $@.log 2>&1
	grep -q "path_compare:" $@.log

.PHONY: path-compare
path-compare: $(REPORTS_DIR)/paths_final.txt
	paste $(REPORTS_DIR)/paths_grt.txt $(REPORTS_DIR)/paths_final.txt | awk '{printf "%-70s %8s %8s\n", $$1, $$2, $$4}'
