# Repair rounds on the routed databases against sign-off's parasitics, each as a variant of
# its level's flow. Every round, and the extraction it reads, has a content stamp
# (flow/stage.sh run): it is not run again while its input database, parasitics, scripts,
# libraries and settings are unchanged, so that make signoff takes up again where it
# stopped. The database of the round's result is copied to build/LEVEL/final.* either way,
# and an extraction first copies its input there, since sign-off reads that copy.
# An extraction's stamp reads the database and not the GDS, which sign-off's extraction does not
# read: the flow's finish merges the channel's GDS again on every run (its klayout check is a
# phony prerequisite), with new dates in it, and a stamp on the GDS then sent a taken-up run
# through every round again.
stage = bash flow/stage.sh run
# the settings that a round takes from the command line
eco_settings = $(ECO_FROM) $(ECO_TO) cap=$(ECO_CAP_MARGIN) repair=$(ECO_REPAIR) size=$(ECO_SIZE_CELLS) \
  diodes=$(ECO_DIODE_PINS) list=$(ECO_LIST_CAP_LIMIT) netlist=$(ECO_NETLIST_TCL) gates=$(ECO_RTL_GATES) \
  reset=$(ECO_RTL_RESET) antenna=$(ECO_ANTENNA_ROUNDS) slew=$(ECO_SLEW_MARGIN) resize=$(ECO_RESIZE) \
  top_setup=$(TOP_ECO_SETUP_MARGIN) top_hold=$(TOP_ECO_HOLD_MARGIN)
# A functional change, made by the round (ECO_NETLIST_TCL) on a database routed from RTL
# that lacked it: flow/common/eco_rtl.tcl holds these clock gates open during reset
# (Microarchitecture, Clock gates and reset). The layout is then compared with the
# resynthesised RTL (sign-off's equivalence) and with the RTL itself.
eco_netlist = $(if $(ECO_NETLIST_TCL),ECO_NETLIST_TCL=$(CURDIR)/$(ECO_NETLIST_TCL) \
  ECO_RTL_GATES="$(ECO_RTL_GATES)" ECO_RTL_RESET=$(ECO_RTL_RESET))
CHANNEL_RTL_GATES = u_bist_out_gate.u_icg
CHANNEL_RTL_RESET = rst_n
TOP_RTL_GATES = u_bist_port.u_link_data_gate.u_icg u_bist_port.u_link_out_gate.u_icg \
  u_bist_port.u_out_gate.u_icg u_merger.u_turn_gate.u_icg
TOP_RTL_RESET = core_rst_n
eco_scripts = flow/rounds.mk flow/common/eco_hold.tcl flow/common/port_buffer.tcl \
  flow/common/routing_layers.tcl flow/common/route_adjust.tcl

# repair on the routed top against sign-off's parasitics, as a variant of the top's flow
top_variants = build/sga_top/results/ihp-sg13g2/sga_top
# clock pins over this slew at the slow corner (ns) get a stronger clock buffer: 150 ps
# at typical read 1.6 times that at slow on the fourth route, and 0.78 times the slow slew
# on the size cut (245.9 ps at typical, 314.3 ps at slow, runs/top-route-8)
TOP_ECO_CLOCK_SLEW = 0.18
# and where such pins stand this far (um) from their net's driver, a buffer of their own
TOP_ECO_CLOCK_SPLIT = 300
# cells kept out of the round's repairs, and the delay cells given back to its hold repair
TOP_ECO_DONT_USE = sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*
TOP_ECO_HOLD_USE = sg13g2_dlygate*
# a failing pin at the end of a chain of buffers takes the chain's nearest driver where
# that stands this much (um) nearer than its own
TOP_ECO_BYPASS = 200
# The round's estimate of the nets that it changes reads short of sign-off's extraction: eco8
# came to -0.063 ns of setup there and read -0.404 ns at sign-off, timing its new nets with no
# wire. With a placement estimate the routed wires' detours remain, so a round may aim higher.
TOP_ECO_SETUP_MARGIN = 0.05
TOP_ECO_HOLD_MARGIN = 0.05
parasitics-sga_top:
	cp $(top_variants)/$(ECO_FROM)/6_final.odb build/sga_top/final.odb
	cp $(top_variants)/$(ECO_FROM)/6_final.gds build/sga_top/final.gds
	cp $(top_variants)/$(ECO_FROM)/6_final.spef build/sga_top/final.spef
	$(stage) build/signoff/sga_top_$(ECO_FROM).stamp "parasitics sga_top $(ECO_FROM)" \
	  build/sga_top/final.odb signoff/sga_top.toml -- \
	  $(MAKE) -f flow/flow.mk parasitics-sga_top-run

parasitics-sga_top-run:
	-signoff run signoff/sga_top.toml --only parasitics --out build/signoff/sga_top_$(ECO_FROM)
	test -s build/signoff/sga_top_$(ECO_FROM)/parasitics/slow_1p08V_125C.spef
	test -s build/signoff/sga_top_$(ECO_FROM)/parasitics/fast_1p32V_m40C.spef

eco-sga_top:
	$(stage) $(top_variants)/$(ECO_TO)/.stamp "eco sga_top $(eco_settings)" \
	  $(top_variants)/$(ECO_FROM)/6_final.odb build/signoff/sga_top_$(ECO_FROM)/parasitics/slow_1p08V_125C.spef \
	  build/signoff/sga_top_$(ECO_FROM)/parasitics/fast_1p32V_m40C.spef $(eco_scripts) $(ECO_NETLIST_TCL) \
	  flow/sga_top/route_adjust.tcl flow/sga_top/func.sdc $(top_slow) $(top_fast) -- \
	  $(MAKE) -f flow/flow.mk eco-sga_top-run
	cp $(top_variants)/$(ECO_TO)/6_final.odb build/sga_top/final.odb
	cp $(top_variants)/$(ECO_TO)/6_final.gds build/sga_top/final.gds
	cp $(top_variants)/$(ECO_TO)/6_final.spef build/sga_top/final.spef

eco-sga_top-run:
	mkdir -p $(top_variants)/$(ECO_TO)
	ECO_IN=$(top_variants)/$(ECO_FROM)/6_final.odb ECO_OUT=$(top_variants)/$(ECO_TO)/6_1_fill.odb \
	  ECO_SPEF_DIR=build/signoff/sga_top_$(ECO_FROM)/parasitics ECO_PORT_BUFFERS="scan_in* scan_out*" \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  $(if $(ECO_REPAIR),ECO_REPAIR=$(ECO_REPAIR)) $(if $(ECO_SIZE_CELLS),ECO_SIZE_CELLS="$(ECO_SIZE_CELLS)") $(if $(ECO_DIODE_PINS),ECO_DIODE_PINS="$(ECO_DIODE_PINS)") \
	  $(if $(ECO_SLEW_MARGIN),ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN)) $(if $(ECO_RESIZE),ECO_RESIZE="$(ECO_RESIZE)") \
	  ECO_SETUP_FUNCTIONAL=1 ECO_PLACEMENT_ESTIMATE=1 ECO_ANTENNA_ROUNDS=3 $(eco_netlist) ECO_CLOCK_SLEW=$(TOP_ECO_CLOCK_SLEW) ECO_CLOCK_SPLIT=$(TOP_ECO_CLOCK_SPLIT) ECO_BYPASS=$(TOP_ECO_BYPASS) ECO_DONT_USE="$(TOP_ECO_DONT_USE)" ECO_HOLD_USE="$(TOP_ECO_HOLD_USE)" \
	  ECO_ROUTE_ADJUST=$(CURDIR)/flow/sga_top/route_adjust.tcl LEGALIZE_ARGS="-max_displacement {2500 300}" \
	  FLOW_SDC=flow/sga_top/func.sdc FLOW_ROOT=$(CURDIR) SLOW_LIB_FILES="$(top_slow)" \
	  FAST_LIB_FILES="$(top_fast)" PLATFORM_DIR=$(CURDIR)/build/kit/ihp-sg13g2 \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal2 \
	  openroad -threads $(FLOW_CORES) -no_init -exit flow/common/eco_hold.tcl
	cp $(top_variants)/$(ECO_FROM)/6_1_fill.sdc $(top_variants)/$(ECO_TO)/6_1_fill.sdc
	cp $(top_variants)/$(ECO_FROM)/5_route.sdc $(top_variants)/$(ECO_TO)/5_route.sdc
	$(top_flow) FLOW_VARIANT=$(ECO_TO) do-6_final.sdc do-6_report do-gds

# nets that carry a port's name without the port, renamed on a routed top (no metal changes)
names-sga_top:
	mkdir -p $(top_variants)/$(ECO_TO)
	ECO_IN=$(top_variants)/$(ECO_FROM)/6_final.odb ECO_OUT=$(top_variants)/$(ECO_TO)/6_1_fill.odb \
	  FLOW_ROOT=$(CURDIR) openroad -no_init -exit flow/common/eco_names.tcl
	cp $(top_variants)/$(ECO_FROM)/6_1_fill.sdc $(top_variants)/$(ECO_TO)/6_1_fill.sdc
	cp $(top_variants)/$(ECO_FROM)/5_route.sdc $(top_variants)/$(ECO_TO)/5_route.sdc
	$(top_flow) FLOW_VARIANT=$(ECO_TO) do-6_final.sdc do-6_report do-gds
	cp $(top_variants)/$(ECO_TO)/6_final.odb build/sga_top/final.odb
	cp $(top_variants)/$(ECO_TO)/6_final.gds build/sga_top/final.gds
	cp $(top_variants)/$(ECO_TO)/6_final.spef build/sga_top/final.spef

# repair on the routed channel against sign-off's parasitics, as a variant of the flow
# whose fill stage is the repaired database; its report and GDS stages then run as usual
channel_variants = build/sga_channel/results/ihp-sg13g2/sga_channel
parasitics-sga_channel:
	cp $(channel_variants)/$(ECO_FROM)/6_final.odb build/sga_channel/final.odb
	cp $(channel_variants)/$(ECO_FROM)/6_final.gds build/sga_channel/final.gds
	cp $(channel_variants)/$(ECO_FROM)/6_final.spef build/sga_channel/final.spef
	$(stage) build/signoff/sga_channel_$(ECO_FROM).stamp "parasitics sga_channel $(ECO_FROM)" \
	  build/sga_channel/final.odb signoff/sga_channel.toml -- \
	  $(MAKE) -f flow/flow.mk parasitics-sga_channel-run

parasitics-sga_channel-run:
	-signoff run signoff/sga_channel.toml --only parasitics --out build/signoff/sga_channel_$(ECO_FROM)
	test -s build/signoff/sga_channel_$(ECO_FROM)/parasitics/slow_1p08V_125C.spef
	test -s build/signoff/sga_channel_$(ECO_FROM)/parasitics/fast_1p32V_m40C.spef

# Each round reads the database of ECO_FROM with sign-off's parasitics of it and
# writes the variant ECO_TO: base to eco, then eco to eco2.
ECO_FROM = base
ECO_TO = eco
ECO_CAP_MARGIN = 0
eco-sga_channel:
	$(stage) $(channel_variants)/$(ECO_TO)/.stamp "eco sga_channel $(eco_settings)" \
	  $(channel_variants)/$(ECO_FROM)/6_final.odb build/signoff/sga_channel_$(ECO_FROM)/parasitics/slow_1p08V_125C.spef \
	  build/signoff/sga_channel_$(ECO_FROM)/parasitics/fast_1p32V_m40C.spef $(eco_scripts) $(ECO_NETLIST_TCL) \
	  flow/sga_channel/func.sdc $(channel_slow) $(channel_fast) -- \
	  $(MAKE) -f flow/flow.mk eco-sga_channel-run
	cp $(channel_variants)/$(ECO_TO)/6_final.odb build/sga_channel/final.odb
	cp $(channel_variants)/$(ECO_TO)/6_final.gds build/sga_channel/final.gds
	cp $(channel_variants)/$(ECO_TO)/6_final.spef build/sga_channel/final.spef

eco-sga_channel-run:
	mkdir -p $(channel_variants)/$(ECO_TO)
	ECO_IN=$(channel_variants)/$(ECO_FROM)/6_final.odb ECO_OUT=$(channel_variants)/$(ECO_TO)/6_1_fill.odb \
	  ECO_SPEF_DIR=build/signoff/sga_channel_$(ECO_FROM)/parasitics ECO_PORT_BUFFERS=scan_out \
	  ECO_SETUP_MARGIN=0.10 ECO_HOLD_MARGIN=0.08 ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) $(if $(ECO_LIST_CAP_LIMIT),ECO_LIST_CAP_LIMIT=$(ECO_LIST_CAP_LIMIT)) $(if $(ECO_REPAIR),ECO_REPAIR=$(ECO_REPAIR)) $(if $(ECO_SIZE_CELLS),ECO_SIZE_CELLS="$(ECO_SIZE_CELLS)") $(if $(ECO_DIODE_PINS),ECO_DIODE_PINS="$(ECO_DIODE_PINS)") \
	  $(if $(ECO_SLEW_MARGIN),ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN)) $(if $(ECO_RESIZE),ECO_RESIZE="$(ECO_RESIZE)") \
	  $(eco_netlist) $(if $(ECO_ANTENNA_ROUNDS),ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS)) ECO_PLACEMENT_ESTIMATE=1 \
	  FLOW_SDC=flow/sga_channel/func.sdc FLOW_ROOT=$(CURDIR) SLOW_LIB_FILES="$(channel_slow)" \
	  FAST_LIB_FILES="$(channel_fast)" PLATFORM_DIR=$(CURDIR)/build/kit/ihp-sg13g2 \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  openroad -threads $(FLOW_CORES) -no_init -exit flow/common/eco_hold.tcl
	cp $(channel_results)/6_1_fill.sdc $(channel_variants)/$(ECO_TO)/6_1_fill.sdc
	cp $(channel_results)/5_route.sdc $(channel_variants)/$(ECO_TO)/5_route.sdc
	$(channel_flow) FLOW_VARIANT=$(ECO_TO) do-6_final.sdc do-6_report do-gds

# antenna repair on the last repair round's database, as a variant of its own
antenna-sga_channel:
	$(stage) $(channel_variants)/$(ECO_TO)/.stamp "antenna sga_channel $(ECO_FROM) $(ECO_TO)" \
	  $(channel_variants)/$(ECO_FROM)/6_final.odb flow/rounds.mk flow/common/eco_antenna.tcl \
	  flow/common/routing_layers.tcl -- \
	  $(MAKE) -f flow/flow.mk antenna-sga_channel-run
	cp $(channel_variants)/$(ECO_TO)/6_final.odb build/sga_channel/final.odb
	cp $(channel_variants)/$(ECO_TO)/6_final.gds build/sga_channel/final.gds
	cp $(channel_variants)/$(ECO_TO)/6_final.spef build/sga_channel/final.spef

antenna-sga_channel-run:
	mkdir -p $(channel_variants)/$(ECO_TO)
	ECO_IN=$(channel_variants)/$(ECO_FROM)/6_final.odb ECO_OUT=$(channel_variants)/$(ECO_TO)/6_1_fill.odb \
	  FLOW_ROOT=$(CURDIR) FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  openroad -threads $(FLOW_CORES) -no_init -exit flow/common/eco_antenna.tcl
	cp $(channel_results)/6_1_fill.sdc $(channel_variants)/$(ECO_TO)/6_1_fill.sdc
	cp $(channel_results)/5_route.sdc $(channel_variants)/$(ECO_TO)/5_route.sdc
	$(channel_flow) FLOW_VARIANT=$(ECO_TO) do-6_final.sdc do-6_report do-gds

# the functional change on a level routed from the former RTL, as a round: the channel's
# only sizes nothing and repairs nothing else, the top's repairs as its other rounds do
rtl-eco-sga_channel:
	$(MAKE) -f flow/flow.mk parasitics-sga_channel eco-sga_channel ECO_FROM=$(ECO_FROM) ECO_TO=$(ECO_TO) \
	  ECO_REPAIR=0 ECO_ANTENNA_ROUNDS=2 ECO_NETLIST_TCL=flow/common/eco_rtl.tcl \
	  ECO_RTL_GATES="$(CHANNEL_RTL_GATES)" ECO_RTL_RESET=$(CHANNEL_RTL_RESET)

rtl-eco-sga_top:
	$(MAKE) -f flow/flow.mk parasitics-sga_top eco-sga_top ECO_FROM=$(ECO_FROM) ECO_TO=$(ECO_TO) \
	  ECO_NETLIST_TCL=flow/common/eco_rtl.tcl \
	  ECO_RTL_GATES="$(TOP_RTL_GATES)" ECO_RTL_RESET=$(TOP_RTL_RESET)
