# physical design: kit copy, then each level through placement
# -j1: the flow makes 1_2_yosys.v and 1_2_yosys.sdc by one recipe, which a parallel
# make would run twice at once
FLOW_CORES ?= 4
FLOW_MAKE = $(MAKE) -j1 -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_CORES)
KIT = build/kit/ihp-sg13g2/.inputs
channel_results = build/sga_channel/results/ihp-sg13g2/sga_channel/base
top_results = build/sga_top/results/ihp-sg13g2/sga_top/base
channel_views = build/sga_channel/views
kit_lib = build/kit/ihp-sg13g2/lib

.PHONY: antenna-sga_channel parasitics-sga_channel eco-sga_channel parasitics-sga_top eco-sga_top names-sga_top \
  antenna-sga_channel-run parasitics-sga_channel-run eco-sga_channel-run parasitics-sga_top-run eco-sga_top-run \
  views-sga_channel-final-run kit synth-sga_channel final-sga_channel views-sga_channel-final final-sga_top place-sga_channel placed-sga_channel check-sga_channel views-sga_channel \
  synth-sga_top place-sga_top check-sga_top check-floorplan check-floorplan-bad check-floorplan-sga_top check-floorplan-sga_top-bad \
  timing-sga_channel timing-sga_top early-sga_channel early-sga_top ci-flow ci-channel-checks

kit:
	bash flow/kit_setup.sh

# sga_channel
channel_flow = $(FLOW_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/sga_channel/config.mk \
  WORK_HOME=$(CURDIR)/build/sga_channel
channel_slow = $(kit_lib)/sg13g2_stdcell_slow_1p08V_125C.lib $(kit_lib)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
channel_fast = $(kit_lib)/sg13g2_stdcell_fast_1p32V_m40C.lib $(kit_lib)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
channel_typ = $(kit_lib)/sg13g2_stdcell_typ_1p20V_25C.lib $(kit_lib)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

synth-sga_channel: kit
	$(channel_flow) synth
	cp $(channel_results)/1_2_yosys.v build/sga_channel/synth.v

place-sga_channel: placed-sga_channel
	$(MAKE) -f flow/flow.mk check-sga_channel

placed-sga_channel: kit
	$(channel_flow) place
	cp $(channel_results)/3_place.odb build/sga_channel/placed.odb

# unconstrained endpoints, unmatched constraints, macros and supplies, in every mode
check-sga_channel:
	for sdc in func scan; do \
	  CHECK_ODB=$(channel_results)/3_3_place_gp.odb CHECK_SDC=flow/sga_channel/$$sdc.sdc \
	    CHECK_GRID_ARGS=-floorplanning SLOW_LIB_FILES="$(channel_slow)" \
	    PLATFORM_DIR=$(CURDIR)/build/kit/ihp-sg13g2 \
	    openroad -threads 4 -no_init -exit flow/common/check_placed.tcl || exit 1; \
	done
	CHECK_ODB=build/sga_channel/placed.odb CHECK_SDC=flow/sga_channel/func.sdc \
	  CHECK_GRID_ARGS= SLOW_LIB_FILES="$(channel_slow)" PLATFORM_DIR=$(CURDIR)/build/kit/ihp-sg13g2 \
	  openroad -threads 4 -no_init -exit flow/common/check_placed.tcl

timing-sga_channel:
	FLOW_TEST_PINS_FREE=1 REPORT_ODB=build/sga_channel/placed.odb FLOW_SDC=flow/sga_channel/func.sdc \
	  SLOW_LIB_FILES="$(channel_slow)" FAST_LIB_FILES="$(channel_fast)" \
	  PLATFORM_DIR=$(CURDIR)/build/kit/ihp-sg13g2 \
	  openroad -threads 4 -no_init -exit flow/common/report_timing.tcl | tee build/sga_channel/timing.rpt

# abstract and timing views of the channel, one corner a session: of the placed channel
# by default, of the routed one with its extracted parasitics for views-sga_channel-final
VIEWS_ODB = build/sga_channel/placed.odb
VIEWS_SPEF =
# with a content stamp (flow/stage.sh): the top's flow goes by the views' dates
views-sga_channel-final:
	bash flow/stage.sh run $(channel_views)/.stamp "views sga_channel final" \
	  build/sga_channel/final.odb build/sga_channel/final.spef build/sga_channel/final.gds \
	  flow/flow.mk flow/common/abstract.tcl flow/sga_channel/func.sdc $(channel_slow) $(channel_fast) $(channel_typ) -- \
	  $(MAKE) -f flow/flow.mk views-sga_channel-final-run

views-sga_channel-final-run:
	$(MAKE) -f flow/flow.mk views-sga_channel VIEWS_ODB=build/sga_channel/final.odb \
	  VIEWS_SPEF=ABSTRACT_SPEF=$(CURDIR)/build/sga_channel/final.spef
	cp build/sga_channel/final.gds $(channel_views)/sga_channel.gds

views-sga_channel:
	mkdir -p $(channel_views)
	for corner in slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C; do \
	  case $$corner in slow*) libs="$(channel_slow)";; fast*) libs="$(channel_fast)";; typ*) libs="$(channel_typ)";; esac; \
	  FLOW_TEST_PINS_FREE=1 ABSTRACT_ODB=$(VIEWS_ODB) $(VIEWS_SPEF) ABSTRACT_CORNER=$$corner ABSTRACT_OUTPUT_LOAD=0.200 \
	    ABSTRACT_LIBS="$$libs" FLOW_SDC=$(CURDIR)/flow/sga_channel/func.sdc \
	    ABSTRACT_DIR=$(CURDIR)/$(channel_views) PLATFORM_DIR=$(CURDIR)/build/kit/ihp-sg13g2 \
	    openroad -threads 4 -no_init -exit flow/common/abstract.tcl || exit 1; \
	done

# sga_top
top_flow = $(FLOW_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/sga_top/config.mk WORK_HOME=$(CURDIR)/build/sga_top
top_slow = $(kit_lib)/sg13g2_stdcell_slow_1p08V_125C.lib $(kit_lib)/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
  $(channel_views)/sga_channel_slow_1p08V_125C.lib
top_fast = $(kit_lib)/sg13g2_stdcell_fast_1p32V_m40C.lib $(kit_lib)/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib \
  $(channel_views)/sga_channel_fast_1p32V_m40C.lib

synth-sga_top: kit
	$(top_flow) synth
	cp $(top_results)/1_2_yosys.v build/sga_top/synth.v

place-sga_top: kit
	$(top_flow) place
	cp $(top_results)/3_place.odb build/sga_top/placed.odb
	$(MAKE) -f flow/flow.mk check-sga_top

check-sga_top:
	for sdc in func scan; do \
	  CHECK_ODB=$(top_results)/3_3_place_gp.odb CHECK_SDC=flow/sga_top/$$sdc.sdc \
	    CHECK_GRID_ARGS=-floorplanning SLOW_LIB_FILES="$(top_slow)" \
	    PLATFORM_DIR=$(CURDIR)/build/kit/ihp-sg13g2 \
	    openroad -threads 4 -no_init -exit flow/common/check_placed.tcl || exit 1; \
	done

timing-sga_top:
	FLOW_TEST_PINS_FREE=1 REPORT_ODB=build/sga_top/placed.odb FLOW_SDC=flow/sga_top/func.sdc \
	  SLOW_LIB_FILES="$(top_slow)" FAST_LIB_FILES="$(top_fast)" \
	  PLATFORM_DIR=$(CURDIR)/build/kit/ihp-sg13g2 \
	  openroad -threads 4 -no_init -exit flow/common/report_timing.tcl | tee build/sga_top/timing.rpt

# floorplan and scan targets
check-floorplan:
	CHECK_ODB=build/sga_channel/placed.odb CHECK_CONFIG=flow/sga_channel/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl

# the check must fail on a known bad floorplan, with each expected finding
check-floorplan-bad:
	BAD_IN=build/sga_channel/placed.odb BAD_OUT=build/sga_channel/floorplan_bad.odb \
	  openroad -no_init -exit tests/cases/floorplan_bad/break.tcl
	if CHECK_ODB=build/sga_channel/floorplan_bad.odb CHECK_CONFIG=tests/cases/floorplan_bad/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl >build/sga_channel/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	while read -r finding; do \
	  grep -qF -- "$$finding" build/sga_channel/floorplan_bad.log || { echo "missed: $$finding"; exit 1; }; \
	done <tests/cases/floorplan_bad/expected.txt
	echo "check_floorplan failed the bad floorplan as expected"

check-floorplan-sga_top:
	CHECK_ODB=build/sga_top/placed.odb CHECK_CONFIG=flow/sga_top/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-sga_top-bad:
	BAD_IN=build/sga_top/placed.odb BAD_OUT=build/sga_top/floorplan_bad.odb \
	  openroad -no_init -exit tests/cases/floorplan_top_bad/break.tcl
	if CHECK_ODB=build/sga_top/floorplan_bad.odb CHECK_CONFIG=flow/sga_top/config.mk \
	  openroad -no_init -exit scripts/check_floorplan.tcl >build/sga_top/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad top floorplan"; exit 1; fi
	while read -r finding; do \
	  grep -qF -- "$$finding" build/sga_top/floorplan_bad.log || { echo "missed: $$finding"; exit 1; }; \
	done <tests/cases/floorplan_top_bad/expected.txt
	echo "check_floorplan failed the bad top floorplan as expected"

# sign-off's early checks: constraints in every mode and corner, and taps
early-sga_channel:
	signoff run signoff/sga_channel.toml --early build/sga_channel/placed.odb --out build/signoff_early_channel

early-sga_top:
	signoff run signoff/sga_top.toml --early build/sga_top/synth.v --out build/signoff_early_top

# From a clean build folder: the kit, the channel through placement and its views, then
# the channel's checks beside the top's synthesis on those views, and the early checks of
# the top. The top is not placed here, since that takes longer than the whole run may.
ci-flow: kit
	$(MAKE) -f flow/flow.mk synth-sga_channel
	$(MAKE) -f flow/flow.mk placed-sga_channel
	$(MAKE) -f flow/flow.mk views-sga_channel
	$(MAKE) -f flow/flow.mk -j 2 ci-channel-checks synth-sga_top
	$(MAKE) -f flow/flow.mk early-sga_top

ci-channel-checks:
	$(MAKE) -f flow/flow.mk check-sga_channel check-floorplan check-floorplan-bad early-sga_channel

# sga_channel from placement to GDS
final-sga_channel: kit
	$(channel_flow) finish
	cp $(channel_results)/6_final.odb build/sga_channel/final.odb
	cp $(channel_results)/6_final.gds build/sga_channel/final.gds
	cp $(channel_results)/6_final.spef build/sga_channel/final.spef

# sga_top from placement to GDS, on the channel's views and GDS
# Its global route runs as a stage of the project's own, which repairs under the global
# route's parasitics and puts antenna diodes at the channels' edges and on the nets over the
# rule (global_route_congested.tcl). What the detailed route leaves over the antenna rule,
# and the setup, hold and load misses under sign-off's parasitics, are repaired on the
# routed database by the round that follows (parasitics-sga_top, eco-sga_top).
# The steps after the tree run whether or not their results are newer, so each has a
# content stamp (flow/stage.sh), kept in the top's results folder, which flow/stage.sh levels
# empties when the level's inputs change.
final-sga_top: kit
	$(top_flow) cts
	bash flow/stage.sh run $(top_results)/.5_1_grt.stamp "sga_top global route" $(top_results)/4_cts.odb -- \
	  $(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/common/global_route_congested.tcl RUN_LOG_NAME_STEM=5_1_grt
	bash flow/stage.sh run $(top_results)/.5_2_route.stamp "sga_top detailed route" $(top_results)/5_1_grt.odb -- \
	  $(top_flow) do-5_2_route
	bash flow/stage.sh run $(top_results)/.6_final.stamp "sga_top finish" $(top_results)/5_2_route.odb -- \
	  $(top_flow) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	cp $(top_results)/6_final.odb build/sga_top/final.odb
	cp $(top_results)/6_final.gds build/sga_top/final.gds
	cp $(top_results)/6_final.spef build/sga_top/final.spef

# repair rounds on the routed databases
include flow/rounds.mk
