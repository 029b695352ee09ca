export DESIGN_NAME = baq_chip
export DESIGN_NICKNAME = baq_chip
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR := $(PROJECT_DIR)/flow
export FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan

# runs repeat only with a fixed thread count
export NUM_CORES = 8

# macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = \
  RM_IHPSG13_2P_256x16_c2_bm_bist \
  RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners
# The platform appends the I/O Liberty to the slow and fast lists once FOOTPRINT_TCL is set.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8330
export ABC_AREA = 1
# Pads stay out of mapping, since ABC otherwise uses input pads as buffers.
export DONT_USE_CELLS = sg13g2_IOPad*
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/hooks/synth_canonicalize.tcl

# floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 40 40
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/hooks/post_pdn.tcl
export MAKE_TRACKS = $(FLOW_DIR)/hooks/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/hooks/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/hooks/scan_replace.tcl
export REMOVE_ABC_BUFFERS = 1
export DONT_BUFFER_PORTS = 1

# place
export PLACE_DENSITY ?= 0.72
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/scan_stitch.tcl

# clock tree
# The kit's fanout limit of 8 applies to the clock tree as well.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
# Timing is repaired in the hook, after the SDC is read again against the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/hooks/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/hooks/post_cts.tcl
export TREE_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1
export CLOCK_TRUNK_LEVELS = 6
export CLOCK_OUT_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1
export CLOCK_CORE_WINDOW = 0.35
export CLOCK_SAMPLE_WINDOW = 0.3

# route
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/pre_global_route.tcl
# Antennas are repaired in the hook with a ratio margin, in place of the stock loop.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/post_global_route.tcl
# Decap cells break the kit's M1.b rule, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
