SHELL := /bin/bash
NUM_CORES ?= 4
export NUM_CORES

.PHONY: check bench bench-channel model clean signoff handoff
.DEFAULT_GOAL := check

-include flow/flow.mk
-include flow/own.mk

check:
	bash .ci/check.sh

bench:
	signoff run signoff/sga_top.toml --only lock,design,bench

bench-channel:
	signoff run signoff/sga_channel.toml --only lock,design,bench

model:
	$(MAKE) -C model

clean:
	rm -rf build/*

# From a clean checkout: every level to GDS, sign-off of both, then the own checks.
# Every step runs whatever an earlier one gave, and each verdict is printed. A level
# counts only with SIGNOFF PASS, so an open item fails here too. On a build folder that
# a stopped run left, the stages whose inputs' content is unchanged are taken as they
# stand (flow/stage.sh): a level's flow folder by the digest of its inputs, each repair
# round, extraction, the channel's views and a passed sign-off by a stamp of their own.
# The channel's second and third rounds take the load margin to 20% and repair antennas,
# since the first round's hold buffers broke the antenna rule on the BIST inputs, and the
# third gives a delay cell over its load a buffer at its output (runs/rebuild-1). The top's
# second and third rounds run the drive and delay-cell step of flow/common/eco_drive.tcl with
# a setup margin of 0.15 ns (runs/top-route-12), and hold loads and slews 20% and 10% inside
# their limits, since sign-off read channel outputs at up to 215 fF and diode pins at up to
# 2.606 ns of slew on nets that the second round had held within them (runs/rebuild-1).
# The top's fourth round (flow/common/eco_close.tcl) mends what sign-off and the own checks read
# on eco3: weak gates on the paths that miss setup, slow buffers, the gated clock root at
# fan-out 16, the hold of the core-clock inputs as flat timing reads them, and an estimate of
# rerouted nets scaled to the extraction; and it puts a diode at the channel input whose top net
# the strict antenna deck read at 454.2 (runs/rebuild-2). The fifth (flow/common/eco_finish.tcl)
# takes the weak drivers off every path within 0.5 ns of failing, since sign-off read eco4 at
# -0.094 ns on other bits of the same multiplexer, lengthens delay cells on inputs short of
# hold, and buffers the channel input whose top net the strict antenna deck read at 454.2 on
# eco3 (eco4, with a diode more at that pin, read the same count), since the diodes beside the
# pin join that net only through Metal4.
TOP_ECO4_DIODE_PINS = u_channel3/req_be[4]
LEVELS = sga_channel sga_top
# What a level's sign-off reads: a level that passed is not signed off again while these
# are unchanged (flow/stage.sh); a level that failed always is. The channel's reads nothing
# of the top, so it may run beside the top's flow. Of signoff/pending and runs/signoff.csv,
# the channel's stamp takes the rows that its sign-off reads (build/signoff/LEVEL.rows):
# the rows of the other level and of the own checks (own-*), which signoff does not judge,
# are left out, so that a new figure of the top does not send the channel through its hour
# of sign-off again.
signoff_common = design.json $$(find designs signoff rtl tb -type f | LC_ALL=C sort)
signoff_inputs_sga_channel = $(addprefix build/sga_channel/final.,odb gds spef) \
  $$(find designs rtl tb -type f | LC_ALL=C sort) $$(ls signoff/*.toml | LC_ALL=C sort) \
  design.json build/signoff/sga_channel.rows
signoff_inputs_sga_top = $(foreach level,$(LEVELS),$(addprefix build/$(level)/final.,odb gds spef)) \
  build/sga_channel/views/sga_channel.lef runs/signoff.csv $(signoff_common)
signoff_other_sga_channel = sga_top
signoff_other_sga_top = sga_channel

# make runs a recipe line that holds $(MAKE) even under -n, and this recipe is one line, so
# -n would run the build and the sign-offs (top-route-12): it is refused instead.
signoff:
	@if [ -n "$(findstring n,$(firstword -$(MAKEFLAGS)))" ]; then \
	  echo "make signoff: -n would run the build, not print it; refused"; exit 1; fi; \
	mkdir -p build/signoff; failed=""; \
	step() { \
	  name=$$1; shift; \
	  echo "=== $$name"; \
	  if "$$@"; then echo "=== $$name: PASS"; else echo "=== $$name: FAIL"; failed="$$failed $$name"; fi; \
	}; \
	step build bash -c "bash flow/kit_setup.sh && bash flow/stage.sh levels \
	  && $(MAKE) -f flow/flow.mk synth-sga_channel final-sga_channel \
	  && $(MAKE) -f flow/flow.mk parasitics-sga_channel eco-sga_channel ECO_FROM=base ECO_TO=eco \
	  && $(MAKE) -f flow/flow.mk parasitics-sga_channel eco-sga_channel ECO_FROM=eco ECO_TO=eco2 \
	       ECO_CAP_MARGIN=20 ECO_ANTENNA_ROUNDS=3 \
	  && $(MAKE) -f flow/flow.mk parasitics-sga_channel eco-sga_channel ECO_FROM=eco2 ECO_TO=eco3 \
	       ECO_CAP_MARGIN=20 ECO_ANTENNA_ROUNDS=3 \
	  && $(MAKE) -f flow/flow.mk views-sga_channel-final synth-sga_top final-sga_top \
	  && $(MAKE) -f flow/flow.mk parasitics-sga_top eco-sga_top ECO_FROM=base ECO_TO=eco \
	  && $(MAKE) -f flow/flow.mk parasitics-sga_top eco-sga_top ECO_FROM=eco ECO_TO=eco2 \
	       ECO_NETLIST_TCL=flow/common/eco_drive.tcl TOP_ECO_SETUP_MARGIN=0.15 ECO_CAP_MARGIN=20 ECO_SLEW_MARGIN=10 \
	  && $(MAKE) -f flow/flow.mk parasitics-sga_top eco-sga_top ECO_FROM=eco2 ECO_TO=eco3 \
	       ECO_NETLIST_TCL=flow/common/eco_drive.tcl TOP_ECO_SETUP_MARGIN=0.15 ECO_CAP_MARGIN=20 ECO_SLEW_MARGIN=10 \
	  && $(MAKE) -f flow/flow.mk parasitics-sga_top eco-sga_top ECO_FROM=eco3 ECO_TO=eco4 \
	       ECO_NETLIST_TCL=flow/common/eco_close.tcl TOP_ECO_SETUP_MARGIN=0.15 ECO_CAP_MARGIN=20 ECO_SLEW_MARGIN=10 \
	       ECO_DIODE_PINS='$(TOP_ECO4_DIODE_PINS)' \
	  && $(MAKE) -f flow/flow.mk parasitics-sga_top eco-sga_top ECO_FROM=eco4 ECO_TO=eco5 \
	       ECO_NETLIST_TCL=flow/common/eco_finish.tcl TOP_ECO_SETUP_MARGIN=0.15 ECO_CAP_MARGIN=20 ECO_SLEW_MARGIN=10"; \
	for level in $(LEVELS); do \
	  step signoff-$$level $(MAKE) --no-print-directory signoff-level-$$level; \
	done; \
	step own-checks $(MAKE) -f flow/own.mk own-checks; \
	for name in build $(addprefix signoff-,$(LEVELS)) own-checks; do \
	  case " $$failed " in *" $$name "*) echo "signoff $$name: FAIL";; *) echo "signoff $$name: PASS";; esac; \
	done; \
	test -z "$$failed"

# one level's sign-off, also run by hand beside the other level's flow
signoff-level-%:
	mkdir -p build/signoff
	{ grep -v -e '^$(signoff_other_$*)[:,]' -e '^limits:$(signoff_other_$*):' -e '^own-' signoff/pending; \
	  grep -v -e '^$(signoff_other_$*),' runs/signoff.csv; } >build/signoff/$*.rows
	bash flow/stage.sh run build/signoff/$*.stamp "signoff $*" $(signoff_inputs_$*) -- \
	  bash -c "signoff run -j $(NUM_CORES) signoff/$*.toml --out build/signoff/$* \
	  | tee build/signoff/$*.out; tail -n 1 build/signoff/$*.out | grep -q '^SIGNOFF PASS'"

# hand-off views of each level: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by mode
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
handoff_lib = build/kit/ihp-sg13g2/lib

handoff:
	@mkdir -p build/sga_top/views; \
	for corner in $(HANDOFF_CORNERS); do \
	  [ build/sga_top/views/sga_top_$$corner.lib -nt build/sga_top/final.odb ] && continue; \
	  memory=$$(echo $$corner | sed 's/fast_1p32V_m40C/fast_1p32V_m55C/'); \
	  FLOW_TEST_PINS_FREE=1 ABSTRACT_ODB=build/sga_top/final.odb \
	    ABSTRACT_SPEF=$(CURDIR)/build/sga_top/final.spef ABSTRACT_CORNER=$$corner \
	    ABSTRACT_LIBS="$(handoff_lib)/sg13g2_stdcell_$$corner.lib $(handoff_lib)/RM_IHPSG13_1P_512x16_c2_bm_bist_$$memory.lib build/sga_channel/views/sga_channel_$$corner.lib" \
	    FLOW_SDC=$(CURDIR)/flow/sga_top/func.sdc ABSTRACT_DIR=$(CURDIR)/build/sga_top/views \
	    PLATFORM_DIR=$(CURDIR)/build/kit/ihp-sg13g2 \
	    openroad -threads 4 -no_init -exit flow/common/abstract.tcl >build/sga_top/views/$$corner.log 2>&1 \
	    || echo "handoff: sga_top views at $$corner failed, see build/sga_top/views/$$corner.log"; \
	done; \
	missing=0; \
	for level in $(LEVELS); do \
	  rm -rf build/handoff/$$level; mkdir -p build/handoff/$$level; \
	  views="build/$$level/final.gds build/$$level/views/$$level.lef"; \
	  views="$$views $(foreach corner,$(HANDOFF_CORNERS),build/$$level/views/$${level}_$(corner).lib)"; \
	  views="$$views build/signoff/$$level/layout/final.v build/signoff/$$level/layout/final.pg.v"; \
	  views="$$views $(foreach corner,$(HANDOFF_CORNERS),build/signoff/$$level/parasitics/$(corner).spef)"; \
	  views="$$views flow/$$level/func.sdc flow/$$level/scan.sdc"; \
	  for view in $$views; do \
	    case $$view in \
	      */layout/final.v) target=$$level.v;; \
	      */layout/final.pg.v) target=$$level.pg.v;; \
	      */final.gds) target=$$level.gds;; \
	      */parasitics/*) target=$${level}_$$(basename $$view);; \
	      */func.sdc|*/scan.sdc) target=$${level}_$$(basename $$view);; \
	      *) target=$$(basename $$view);; \
	    esac; \
	    if [ -s $$view ]; then cp $$view build/handoff/$$level/$$target; \
	    else echo "handoff: missing $$view"; missing=$$((missing + 1)); fi; \
	  done; \
	  echo "handoff $$level: $$(ls build/handoff/$$level | wc -l) files in build/handoff/$$level"; \
	done; \
	echo "handoff: $$missing views missing"; \
	test $$missing -eq 0

