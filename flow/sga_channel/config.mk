export DESIGN_NAME = sga_channel
export DESIGN_NICKNAME = sga_channel
export PLATFORM = ihp-sg13g2

here := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
root := $(abspath $(here)/../..)
common := $(root)/flow/common
export FLOW_ROOT = $(root)
export PLATFORM_DIR = $(root)/build/kit/ihp-sg13g2

# synthesis
export VERILOG_FILES = $(addprefix $(root)/rtl/, \
  sga_pkg.sv sga_channel.sv sga_req_queue.sv sga_merge_slice.sv \
  sga_sram_512x64.sv sga_clock_gate.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(here)/func.sdc
export FLOW_SDC = $(here)/func.sdc
export FLOW_TEST_PINS_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 8700
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# macros
sram := RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(sram).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(sram)_typ_1p20V_25C.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(sram).gds

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/$(sram)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib

# floorplan
# the core is sized again in floorplan.tcl, after scan replacement, at 52%
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 4.0
export CHANNEL_UTILIZATION = 0.52
export MAKE_TRACKS = $(common)/tracks.tcl
export FASTROUTE_TCL = $(common)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(here)/floorplan.tcl
export IO_CONSTRAINTS = $(here)/pins.tcl
export MACRO_PLACEMENT_TCL = $(here)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export PDN_TCL = $(here)/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(common)/post_global_place.tcl
export PRE_RESIZE_TCL = $(common)/reset_trees.tcl
export POST_RESIZE_TCL = $(common)/post_resize.tcl
export SCAN_CHAINS = {scan_in scan_out clk}

export POST_DETAIL_PLACE_TCL = $(common)/connect_supplies.tcl

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(common)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(common)/route_adjust.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
