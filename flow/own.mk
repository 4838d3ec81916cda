# project checks beside sign-off, on the final views of both levels
OWN = build/own
OWN_CASES = tests/cases/own
OWN_PYTHON ?= $(or $(PYTHON_EXE),python3)
OWN_CHECKS = floorplan clock-skew four-state-reset macro-list scan-shift tm2-spacing ir-share clock-slew flat-timing \
  antenna-strict queue-sizing
channel_final = build/signoff/sga_channel/layout/final.v
top_final = build/signoff/sga_top/layout/final.v
channel_synth = build/sga_channel/synth.v
top_synth = build/sga_top/synth.v
kit_lef = build/kit/ihp-sg13g2/lef

.PHONY: own-checks $(addprefix own-,$(OWN_CHECKS)) own-cases own-cases-ci own-scan-shift-placed \
  own-antenna-strict-cases

# every check runs, each verdict is printed, and any failure fails the whole
own-checks:
	@mkdir -p $(OWN); failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory -f flow/own.mk own-$$check >$(OWN)/$$check.log 2>&1; then \
	    verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  echo "own $$check: $$verdict, $$(grep -E '^(PASS|FAIL|FLOORPLAN_RESULT)' $(OWN)/$$check.log | tr '\n' ' ')"; \
	done; \
	echo "own checks: $$failed of $(words $(OWN_CHECKS)) failed, logs in $(OWN)"; \
	test $$failed -eq 0

# outline, utilization and the plain channels, from each level's routed database
own-floorplan:
	@mkdir -p $(OWN)
	for level in sga_channel sga_top; do \
	  FLOORPLAN_ODB=build/$$level/final.odb openroad -threads 4 -no_init -exit scripts/own/floorplan_figures.tcl \
	    >$(OWN)/floorplan_$$level.log 2>&1; \
	  grep -E '^(FIGURE|error|plain|FLOORPLAN_RESULT)' $(OWN)/floorplan_$$level.log; \
	done
	grep -q '^FLOORPLAN_RESULT PASS sga_channel' $(OWN)/floorplan_sga_channel.log \
	  && grep -q '^FLOORPLAN_RESULT PASS sga_top' $(OWN)/floorplan_sga_top.log

# register clock arrivals from the final netlists and sign-off's parasitics; the top flat
own-clock-skew:
	status=0; \
	python3 scripts/own/clock_skew.py sga_channel --build $(OWN)/clock_skew || status=1; \
	python3 scripts/own/clock_skew.py sga_top --build $(OWN)/clock_skew || status=1; \
	exit $$status

# the top's final netlist around the channel's
own-four-state-reset:
	OWN_BUILD=$(OWN)/four_state_reset python3 scripts/own/four_state_reset.py $(top_final) $(channel_final)

own-macro-list:
	status=0; \
	python3 scripts/own/macro_list.py $(channel_synth) $(top_synth) || status=1; \
	python3 scripts/own/macro_list.py $(channel_final) $(top_final) || status=1; \
	exit $$status

own-scan-shift:
	status=0; \
	python3 scripts/own/scan_shift.py --top sga_channel --build $(OWN)/scan_shift_channel $(channel_final) || status=1; \
	python3 scripts/own/scan_shift.py --top sga_top --build $(OWN)/scan_shift_top $(top_final) $(channel_final) || status=1; \
	exit $$status

# the placed channel, whose chains the flow stitches at placement
own-scan-shift-placed:
	mkdir -p $(OWN)/scan_shift_placed
	echo "read_db build/sga_channel/placed.odb; write_verilog $(OWN)/scan_shift_placed/placed.v" >$(OWN)/scan_shift_placed/write.tcl
	openroad -threads 4 -no_init -exit $(OWN)/scan_shift_placed/write.tcl
	python3 scripts/own/scan_shift.py --top sga_channel --build $(OWN)/scan_shift_placed $(OWN)/scan_shift_placed/placed.v

own-tm2-spacing:
	$(OWN_PYTHON) scripts/own/tm2_spacing.py build/sga_top/final.gds build/sga_channel/final.gds

own-ir-share:
	python3 scripts/own/ir_share.py build/signoff/sga_channel/report.json build/signoff/sga_top/report.json

own-clock-slew:
	status=0; \
	python3 scripts/own/clock_slew.py sga_channel --build $(OWN)/clock_slew || status=1; \
	python3 scripts/own/clock_slew.py sga_top --build $(OWN)/clock_slew || status=1; \
	exit $$status

own-flat-timing:
	python3 scripts/own/flat_timing.py --build $(OWN)/flat_timing

# credits in use and request queue entries against REQ_QUEUE_DEPTH, from the RTL
own-queue-sizing:
	bash scripts/own/queue_sizing.sh $(OWN)/queue_sizing

# each survivor of the mutation run equal to the design at a unit's pins, each control failing
own-mutant-proofs:
	PROOF_JOBS=3 bash scripts/proofs/run.sh $(OWN)/proofs

# every check passes its good case and fails each bad one; the four-state
# cases need both synthesized netlists and run in own-cases alone
floorplan_lefs = $(kit_lef)/sg13g2_tech.lef $(kit_lef)/sg13g2_stdcell.lef $(kit_lef)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(kit_lef)/RM_IHPSG13_1P_512x16_c2_bm_bist.lef $(OWN_CASES)/floorplan/partition.lef

own-cases-ci:
	@set -e; mkdir -p $(OWN)/cases; bash flow/kit_setup.sh >/dev/null; \
	expect() { \
	  verdict=$$1; shift; \
	  if "$$@" >$(OWN)/cases/last.log 2>&1; then result=pass; else result=fail; fi; \
	  tail -n 1 $(OWN)/cases/last.log; \
	  if [ $$result != $$verdict ]; then echo "case expected to $$verdict: $$*"; exit 1; fi; \
	}; \
	expect pass scripts/own/voq_fill.sh legal $(OWN)/cases/voq_fill; \
	expect fail scripts/own/voq_fill.sh collide $(OWN)/cases/voq_fill; \
	grep -q "Assertion failed" $(OWN)/cases/last.log; \
	expect pass scripts/own/gate_reset.sh channel $(OWN)/cases/gate_reset_channel; \
	expect pass scripts/own/gate_reset.sh bist_port $(OWN)/cases/gate_reset_bist_port; \
	expect pass bash scripts/own/stage_stamps.sh $(OWN)/cases/stage_stamps; \
	expect pass python3 scripts/own/macro_list.py $(OWN_CASES)/macro_list/channel.v $(OWN_CASES)/macro_list/top.v; \
	expect fail python3 scripts/own/macro_list.py $(OWN_CASES)/macro_list/withdrawn_channel.v $(OWN_CASES)/macro_list/top.v; \
	expect pass python3 scripts/own/scan_shift.py --top scan_tiny --build $(OWN)/cases/scan_good $(OWN_CASES)/scan_shift/good.v; \
	expect fail python3 scripts/own/scan_shift.py --top scan_tiny --build $(OWN)/cases/scan_link $(OWN_CASES)/scan_shift/broken_link.v; \
	expect fail python3 scripts/own/scan_shift.py --top scan_tiny --build $(OWN)/cases/scan_enable $(OWN_CASES)/scan_shift/no_enable.v; \
	expect fail python3 scripts/own/scan_shift.py --top scan_tiny --build $(OWN)/cases/scan_unchained $(OWN_CASES)/scan_shift/unchained.v; \
	expect pass python3 scripts/own/scan_shift.py --top scan_tiny --build $(OWN)/cases/scan_gated $(OWN_CASES)/scan_shift/gated_good.v; \
	expect fail python3 scripts/own/scan_shift.py --top scan_tiny --build $(OWN)/cases/scan_gated_functional $(OWN_CASES)/scan_shift/gated_functional.v; \
	expect fail python3 scripts/own/scan_shift.py --top scan_tiny --build $(OWN)/cases/scan_block_low $(OWN_CASES)/scan_shift/block_enable_low.v; \
	mkdir -p $(OWN)/cases/tm2_spacing; \
	$(OWN_PYTHON) $(OWN_CASES)/tm2_spacing/make_cases.py $(OWN)/cases/tm2_spacing; \
	expect pass $(OWN_PYTHON) scripts/own/tm2_spacing.py $(OWN)/cases/tm2_spacing/pass.gds; \
	expect fail $(OWN_PYTHON) scripts/own/tm2_spacing.py $(OWN)/cases/tm2_spacing/fail.gds; \
	expect pass python3 scripts/own/ir_share.py $(OWN_CASES)/ir_share/channel_pass.json $(OWN_CASES)/ir_share/top_pass.json; \
	expect fail python3 scripts/own/ir_share.py $(OWN_CASES)/ir_share/channel_pass.json $(OWN_CASES)/ir_share/top_over.json; \
	expect fail python3 scripts/own/ir_share.py $(OWN_CASES)/ir_share/channel_pass.json $(OWN_CASES)/ir_share/top_no_figure.json; \
	expect fail python3 scripts/own/ir_share.py $(OWN_CASES)/ir_share/channel_pass.json $(OWN_CASES)/ir_share/top_vss_only.json; \
	for load in light heavy; do \
	  verdict=$$( [ $$load = light ] && echo pass || echo fail ); \
	  expect $$verdict python3 scripts/own/clock_slew.py sga_channel --top clock_tree \
	    --netlist $(OWN_CASES)/clock_slew/tree.v --sdc $(OWN_CASES)/clock_slew/tree.sdc \
	    --spef-dir $(OWN_CASES)/clock_slew/$$load --corners typ \
	    --libs build/kit/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib --build $(OWN)/cases/clock_slew_$$load; \
	done; \
	for mode in pass fail; do \
	  expect $$mode python3 scripts/own/flat_timing.py --top tiny_top --top-netlist $(OWN_CASES)/flat_timing/top.v \
	    --block-netlist $(OWN_CASES)/flat_timing/block.v --instances u_block0 u_block1 \
	    --top-spef-dir $(OWN_CASES)/flat_timing/spef/top --block-spef-dir $(OWN_CASES)/flat_timing/spef/block \
	    --sdc $(OWN_CASES)/flat_timing/$$mode.sdc --build $(OWN)/cases/flat_$$mode; \
	done; \
	for block in flat_timing/block.v clock_skew/block_late.v; do \
	  verdict=$$( [ $$block = flat_timing/block.v ] && echo pass || echo fail ); \
	  expect $$verdict python3 scripts/own/clock_skew.py sga_top --top tiny_top \
	    --netlists $(OWN_CASES)/flat_timing/top.v $(OWN_CASES)/$$block --instances u_block0 u_block1 \
	    --spef-dir $(OWN_CASES)/flat_timing/spef/top --block-spef-dir $(OWN_CASES)/flat_timing/spef/block \
	    --sdc $(OWN_CASES)/clock_skew/func.sdc --build $(OWN)/cases/clock_skew_$$verdict; \
	done; \
	python3 $(OWN_CASES)/floorplan/make_cases.py $(OWN)/cases/floorplan; \
	for case in channel_good:pass channel_sparse:fail channel_square:fail top_good:pass top_wide_channel:fail top_tall:fail; do \
	  expect $${case#*:} env FLOORPLAN_DEF=$(OWN)/cases/floorplan/$${case%:*}.def FLOORPLAN_LEFS="$(floorplan_lefs)" \
	    bash -c 'openroad -no_init -exit scripts/own/floorplan_figures.tcl | grep -E "^(error|FLOORPLAN_RESULT)" | tee /dev/stderr | grep -q "^FLOORPLAN_RESULT PASS"'; \
	done; \
	echo "own cases: every check failed its bad inputs and passed its good ones"
	$(MAKE) --no-print-directory -f flow/own.mk own-antenna-strict-cases

own-cases:
	@set -e; mkdir -p $(OWN)/cases; \
	expect() { \
	  verdict=$$1; shift; \
	  if "$$@" >$(OWN)/cases/last.log 2>&1; then result=pass; else result=fail; fi; \
	  tail -n 1 $(OWN)/cases/last.log; \
	  if [ $$result != $$verdict ]; then echo "case expected to $$verdict: $$*"; exit 1; fi; \
	}; \
	python3 $(OWN_CASES)/four_state_reset/break.py $(channel_synth) rsp_valid $(OWN)/cases/channel_rsp_valid_no_reset.v; \
	python3 $(OWN_CASES)/four_state_reset/break.py $(top_synth) push_valid $(OWN)/cases/top_push_valid_no_reset.v; \
	expect pass env OWN_BUILD=$(OWN)/cases/four_state_good python3 scripts/own/four_state_reset.py \
	  $(top_synth) $(channel_synth); \
	expect fail env OWN_BUILD=$(OWN)/cases/four_state_channel python3 scripts/own/four_state_reset.py \
	  $(top_synth) $(OWN)/cases/channel_rsp_valid_no_reset.v; \
	expect fail env OWN_BUILD=$(OWN)/cases/four_state_top python3 scripts/own/four_state_reset.py \
	  $(OWN)/cases/top_push_valid_no_reset.v $(channel_synth); \
	echo "own cases: the four-state check passed the synthesized netlists and failed their broken copies"
	$(MAKE) -f flow/own.mk own-cases-ci


# the kit's antenna deck, made strict about diodes that only a higher metal joins
own-antenna-strict:
	status=0; \
	python3 scripts/own/antenna_strict.py build/sga_top/final.gds sga_top || status=1; \
	python3 scripts/own/antenna_strict.py build/sga_channel/final.gds sga_channel || status=1; \
	exit $$status

own-antenna-strict-cases:
	@set -e; cases=$(OWN)/antenna_strict/cases; mkdir -p $$cases; \
	expect() { \
	  verdict=$$1; shift; \
	  if "$$@" >$$cases/last.log 2>&1; then result=pass; else result=fail; fi; \
	  tail -n 1 $$cases/last.log; \
	  if [ $$result != $$verdict ]; then echo "case expected to $$verdict: $$*"; exit 1; fi; \
	}; \
	$(OWN_PYTHON) $(OWN_CASES)/antenna_strict/make_cases.py $$cases; \
	for case in good:pass tolerated:pass bad:fail late_diode:fail; do \
	  expect $${case#*:} python3 scripts/own/antenna_strict.py $$cases/$${case%:*}.gds ANTENNA_CASE \
	    --threads 1 --build $$cases/$${case%:*}; \
	done; \
	echo "own antenna cases: the strict deck passed the short and the tolerated wire and failed the long wire and the late diode"
