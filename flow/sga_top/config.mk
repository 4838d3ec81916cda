export DESIGN_NAME = sga_top
export DESIGN_NICKNAME = sga_top
export PLATFORM = ihp-sg13g2

here := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
root := $(abspath $(here)/../..)
common := $(root)/flow/common
export FLOW_ROOT = $(root)
export PLATFORM_DIR = $(root)/build/kit/ihp-sg13g2

# synthesis
# sga_channel is a hardened block: its Liberty view stands in for its RTL
export VERILOG_FILES = $(addprefix $(root)/rtl/, \
  sga_pkg.sv sga_top.sv sga_cmd_ingress.sv sga_splitter.sv sga_window_slot.sv \
  sga_link_mem.sv sga_req_xbar.sv sga_voq.sv sga_rsp_xbar.sv sga_merger.sv \
  sga_pull_align.sv sga_dma_port.sv sga_bist_port.sv \
  sga_sram_512x16.sv sga_clock_gate.sv sga_sync.sv sga_reset_sync.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(here)/func.sdc
export FLOW_SDC = $(here)/func.sdc
export FLOW_TEST_PINS_FREE = 1
export ABC_CLOCK_PERIOD_IN_PS = 8000
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# macros
link := RM_IHPSG13_1P_512x16_c2_bm_bist
views := $(root)/build/sga_channel/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(link).lef $(views)/sga_channel.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/$(link)_typ_1p20V_25C.lib $(views)/sga_channel_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(link).gds $(root)/build/sga_channel/final.gds
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/$(link)_slow_1p08V_125C.lib $(views)/sga_channel_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/$(link)_fast_1p32V_m55C.lib $(views)/sga_channel_fast_1p32V_m40C.lib

# floorplan
export CORE_UTILIZATION = 30
# The spine is sized from the nets at the channels' ports (floorplan.tcl). The size cut's
# netlist put 1,790 nets across the spine's top against the 1,237 counted there, and its
# global route overflowed over the whole spine at 60% use (top-route-6).
export TOP_SPINE_TRACK_USE = 0.42
export CORE_ASPECT_RATIO = 0.667
export CORE_MARGIN = 10.0
export MAKE_TRACKS = $(common)/tracks.tcl
export FASTROUTE_TCL = $(common)/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export POST_FLOORPLAN_TCL = $(here)/floorplan.tcl
export IO_CONSTRAINTS = $(here)/pins.tcl
export MACRO_PLACEMENT_TCL = $(here)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(here)/keepouts.tcl
# soft keep-outs at the spine's top and the band's strip above it (keepouts.tcl)
export TOP_SPINE_SOFT_HEIGHT = 2000
export TOP_MOUTH_HEIGHT = 150
# the DMA domain's fence at the spine's south end (keepouts.tcl), sized for this utilization
export TOP_DMA_REGION_UTILIZATION = 0.55
export TOP_DMA_REGION_CLOCK = dma_clk
# The assembly registers stay in the band: in the fence (top-route-7, H) their 512 outputs
# ran up the spine and its global route did not converge. Synthesis names the assembled
# header's registers after the ports they drive (dma_enq_cell, dma_enq_write).
export TOP_DMA_REGION_EXTRA = u_dma_port.in_read_select* u_dma_port.in_rptr* u_dma_port.asm_beat* \
  u_dma_port.next_slot* u_dma_port.asm_write* u_dma_port.asm_cell* \
  u_dma_port.asm_tag* u_dma_port.u_asm_header_gate* u_dma_port.dma_enq_cell* \
  u_dma_port.dma_enq_write* u_dma_port.dma_enq_slot* u_dma_port.dma_enq_valid* \
  u_dma_port.complete_entry* u_dma_port.u_slot_gate*
# nets whose driving cones join the fence, each cone cell once all its loads are inside
export TOP_DMA_REGION_CONE = u_dma_port.pop u_dma_port.drain_start
# Those nets are marked before the floorplan's buffer removal (keep_nets.tcl), in the
# footprint hook, which also skips the io step's pin placer. pins.tcl places every pin.
export FOOTPRINT_TCL = $(here)/keep_nets.tcl
# Flops matched by name or by the net they drive. The egress read side and its output
# registers stay in the band (I). With the output registers in the fence (J), the cone
# capture took part of the egress read multiplexer with them, 1,845 nets crossed the fence's
# edge against 468, and J's global route did not converge (top-route-8). In I dma_out_ready
# runs up the spine to the output registers' clock gate, and their clock and data cross it.
export TOP_DMA_REGION_EXCLUDE = u_dma_port.dma_out_* u_dma_port.out_*
export TOP_DMA_REGION_DEPTH = 8
# and its own placement rounds, on nets up to this fanout (dma_place.tcl)
export TOP_DMA_PLACE_ROUNDS = 12
export TOP_DMA_PLACE_FANOUT = 40
export PDN_TCL = $(here)/pdn.tcl

# placement
export PLACE_DENSITY = 0.50
# the band's paths run up to 2 mm, and the placer must see which ones bind
export GPL_TIMING_DRIVEN = 1
# repair stops after this many moves, and after the worst tenth of the endpoints
export FLOW_SETUP_ITERATIONS = 1500
export TNS_END_PERCENT = 10
export POST_GLOBAL_PLACE_TCL = $(here)/dma_place.tcl
export PRE_RESIZE_TCL = $(common)/reset_trees.tcl
export POST_RESIZE_TCL = $(common)/post_resize.tcl
export SCAN_CHAINS = {scan_in[4] scan_out[4] clk} {scan_in[5] scan_out[5] clk} \
  {scan_in[6] scan_out[6] clk} {scan_in[7] scan_out[7] dma_clk}
export SCAN_NOT_LAST = *sync.stage*
# scan outputs hold still outside shift
export SCAN_OUT_GATE = scan_en

# the fence's stragglers back inside, then the supplies (fence_hold.tcl)
export POST_DETAIL_PLACE_TCL = $(here)/fence_hold.tcl
# repair buffers on nets that cross a channel land over it and must leave by up to 1 mm
export DETAIL_PLACEMENT_ARGS = -max_displacement {2500 300}
# and so must the repairs' buffers after the tree and at the global route, where the
# legalizer's default reach (500 sites, 100 rows) left one stranded (top-route-6)
export LEGALIZE_ARGS = $(DETAIL_PLACEMENT_ARGS)

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(common)/post_cts.tcl
# the tree stage's setup repair in the functional case (post_cts.tcl)
export FLOW_SETUP_FUNCTIONAL = 1
# registers level with the latest quarter of the clock's flops, within the tolerance either
# side, and shift paths' hold on branches of their own (flow/common/clock_trim.tcl, scan_hold.tcl)
export CLOCK_TRIM_CLOCKS = clk
export CLOCK_TRIM_PERCENTILE = 75
export CLOCK_TRIM_TOLERANCE = 0.10
export CLOCK_TRIM_ROUNDS = 8
export CLOCK_TRIM_GATE_BUFFER = sg13g2_buf_1
export CLOCK_TRIM_LEAF_BUFFER = sg13g2_buf_4
# Late subtrees are moved to an earlier net through repeaters of the tree's own buffer. The
# delay is one repeater and its wire at slow, which came within 0.08 ns of the arrival
# measured afterwards on the top's tree.
export CLOCK_TRIM_WIRE_BUFFER = sg13g2_buf_16
export CLOCK_TRIM_WIRE_SPACING = 400
export CLOCK_TRIM_WIRE_DELAY = 0.16
# the channels count at their registers' mean insertion delay at slow, 2.13 ns in the
# channel's own clock-skew check (eco12), where their views give 1.86 to 2.01 ns
export CLOCK_TRIM_BLOCKS = sga_channel
export CLOCK_TRIM_BLOCK_PIN = clk
export CLOCK_TRIM_BLOCK_INSERTION = 2.13
export SCAN_HOLD_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# routing
export PRE_GLOBAL_ROUTE_TCL = $(here)/route_adjust.tcl
# Overflow left after the extra passes goes to the detailed router (runs/top-route-2 kept
# 11 edges where the spine meets the band; top-route-4, with the soft keep-outs, none).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# The flow's own repair at global route stays off, since its power recovery afterwards stops
# on any overflow; the project's global-route stage repairs instead (GRT_REPAIR).
export SKIP_INCREMENTAL_REPAIR = 1
export GRT_REPAIR = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1

# antennas: diodes at global route, with a margin for the detailed route's own shapes
# (global_route_congested.tcl); the flow's repair after detailed routing is off, since it
# reroutes the whole top, and the routed database gets a check and a bounded repair
export GRT_ANTENNA_DIODES = 1
export GRT_ANTENNA_MARGIN = 15
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# and a diode at each crossing of a channel's edge, which the abstract leaves unchecked
# (block_diodes.tcl)
export BLOCK_DIODE_MASTERS = sga_channel
