# peu top level on ASAP7, for OpenROAD-flow-scripts

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
TOP_FLOW := $(PROJECT_ROOT)/flow/top
COMMON_FLOW := $(PROJECT_ROOT)/flow/common
export COMMON_FLOW

export DESIGN_NAME = peu
export DESIGN_NICKNAME = peu
export PLATFORM = asap7

# Design files come from the design description. peu_slice's own source is
# left out: read beside its Liberty view, the slang front end gives the black
# box parameters that the Liberty cell lacks, and hierarchy stops on them.
TOP_DESIGN ?= $(PROJECT_ROOT)/design.json
export VERILOG_FILES = $(filter-out %/rtl/peu_slice.sv,$(addprefix $(PROJECT_ROOT)/,$(shell python3 $(COMMON_FLOW)/design_files.py $(TOP_DESIGN))))
export SDC_FILE = $(PROJECT_ROOT)/constraints/peu.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943.4

# The slice is a hardened block, read from its abstract and its Liberty views
TOP_SLICE_VIEWS ?= $(PROJECT_ROOT)/build/flow/peu_slice/results/asap7/peu_slice/eco
TOP_SLICE_LEF ?= $(TOP_SLICE_VIEWS)/peu_slice.lef
TOP_SLICE_LIB_SLOW ?= $(TOP_SLICE_VIEWS)/peu_slice_slow.lib
TOP_SLICE_LIB_FAST ?= $(TOP_SLICE_VIEWS)/peu_slice_fast.lib
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)

# The design description lists the slice's own sources too, which name the
# memories, so their Liberty is read as well; synthesis keeps both the
# memories and peu_slice as black boxes.
export ADDITIONAL_LIBS = $(TOP_SLICE_LIB_SLOW) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# synthesis: peu_slice stays a black box behind its Liberty view
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export CORNER = WC
export ASAP7_USE_VT = LVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# timing corners, repaired together
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_LIB_FAST)

# floorplan, derived from the slice outline
export TOP_WEST_STRIP = 12
export TOP_CHANNEL = 10
export TOP_SPINE = 40
export TOP_EAST_COLUMN = 48
export TOP_KEEPOUT = 40
TOP_SLICE_SIZE := $(shell awk '/^MACRO peu_slice/ {found = 1} found && $$1 == "SIZE" {print $$2, $$4; exit}' $(TOP_SLICE_LEF) 2>/dev/null)

# The core width is rounded up to whole sites (0.054 um) and the spine to
# whole rows (0.27 um), which keeps the north slices on rows. The die adds one
# row height all round, so the outer cell rails lie inside it.
TOP_MARGIN = 0.27
TOP_CORE := $(shell echo $(TOP_SLICE_SIZE) | awk '{ \
  width = $(TOP_WEST_STRIP) + 4 * $$1 + 3 * $(TOP_CHANNEL) + $(TOP_EAST_COLUMN); \
  spine = 0.27 * int($(TOP_SPINE) / 0.27 + 0.999); \
  printf "%.3f %.3f", 0.054 * int(width / 0.054 + 0.999), 2 * $$2 + spine }')
export DIE_AREA = 0 0 $(shell echo $(TOP_CORE) | awk '{printf "%.3f %.3f", $$1 + 2 * $(TOP_MARGIN), $$2 + 2 * $(TOP_MARGIN)}')
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) $(shell echo $(TOP_CORE) | awk '{printf "%.3f %.3f", $$1 + $(TOP_MARGIN), $$2 + $(TOP_MARGIN)}')
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/slices.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PRE_TAPCELL_TCL = $(TOP_FLOW)/keepout.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pins.tcl

# scan: swap after the floorplan, stitch after global placement
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export SCAN_KEEP_MASTERS = DFFASRHQNx1_ASAP7_75t_*
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_stitch.tcl
export TOP_OWN_CHAINS = 4
export TOP_SLICE_CHAINS = 8
export TOP_SLICE_CHAINS_FILE = $(TOP_SLICE_VIEWS)/scan_chains.json
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.json

# placement and routing
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/regions.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/regions_release.tcl
export TOP_INPUT_CELLS = u_stream_input.*
export TOP_OUTPUT_CELLS = u_stream_output.*
export TOP_PIPELINE_BOX = 80
export PLACE_DENSITY = 0.55
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_repair.tcl
export SKIP_REPORT_METRICS = 1

include $(TOP_FLOW)/backend.mk
