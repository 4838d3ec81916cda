# project checks beside sign-off, on the final views of both levels
OWN = build/own
OWN_CASES = tests/cases/own
OWN_PYTHON ?= $(or $(PYTHON_EXE),python3)
channel_final = build/signoff/sga_channel/layout/final.v
top_final = build/signoff/sga_top/layout/final.v
channel_synth = build/sga_channel/results/ihp-sg13g2/sga_channel/base/1_2_yosys.v
top_synth = build/sga_top/results/ihp-sg13g2/sga_top/base/1_2_yosys.v

.PHONY: own-checks own-four-state-reset own-macro-list own-scan-shift own-tm2-spacing own-ir-share \
  own-clock-slew own-flat-timing own-cases own-cases-ci own-scan-shift-placed

own-checks:
	@failed=0; \
	for check in four-state-reset macro-list scan-shift tm2-spacing ir-share clock-slew flat-timing; do \
	  $(MAKE) -f flow/own.mk own-$$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed failed"; \
	test $$failed -eq 0

# the RTL, or the synthesized netlists where Icarus cannot read it
own-four-state-reset:
	python3 scripts/own/four_state_reset.py

own-macro-list:
	python3 scripts/own/macro_list.py $(channel_synth) $(top_synth)
	python3 scripts/own/macro_list.py $(channel_final) $(top_final)

own-scan-shift:
	python3 scripts/own/scan_shift.py --top sga_channel --build $(OWN)/scan_shift_channel $(channel_final)
	python3 scripts/own/scan_shift.py --top sga_top --build $(OWN)/scan_shift_top $(top_final) $(channel_final)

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
	python3 scripts/own/clock_slew.py sga_channel --build $(OWN)/clock_slew
	python3 scripts/own/clock_slew.py sga_top --build $(OWN)/clock_slew

own-flat-timing:
	python3 scripts/own/flat_timing.py --build $(OWN)/flat_timing

# every check passes its good case and fails each bad one; the four-state
# cases need both synthesized netlists and run in own-cases alone
own-cases-ci:
	@set -e; mkdir -p $(OWN)/cases; \
	expect() { \
	  verdict=$$1; shift; \
	  if "$$@" >$(OWN)/cases/last.log 2>&1; then result=pass; else result=fail; fi; \
	  tail -n 1 $(OWN)/cases/last.log; \
	  if [ $$result != $$verdict ]; then echo "case expected to $$verdict: $$*"; exit 1; fi; \
	}; \
	expect fail python3 scripts/own/macro_list.py $(OWN_CASES)/macro_list/withdrawn_channel.v $(OWN_CASES)/macro_list/top.v; \
	expect pass python3 scripts/own/scan_shift.py --top scan_tiny --build $(OWN)/cases/scan_good $(OWN_CASES)/scan_shift/good.v; \
	expect fail python3 scripts/own/scan_shift.py --top scan_tiny --build $(OWN)/cases/scan_link $(OWN_CASES)/scan_shift/broken_link.v; \
	expect fail python3 scripts/own/scan_shift.py --top scan_tiny --build $(OWN)/cases/scan_enable $(OWN_CASES)/scan_shift/no_enable.v; \
	expect fail python3 scripts/own/scan_shift.py --top scan_tiny --build $(OWN)/cases/scan_unchained $(OWN_CASES)/scan_shift/unchained.v; \
	mkdir -p $(OWN)/cases/tm2_spacing; \
	$(OWN_PYTHON) $(OWN_CASES)/tm2_spacing/make_cases.py $(OWN)/cases/tm2_spacing; \
	expect pass $(OWN_PYTHON) scripts/own/tm2_spacing.py $(OWN)/cases/tm2_spacing/pass.gds; \
	expect fail $(OWN_PYTHON) scripts/own/tm2_spacing.py $(OWN)/cases/tm2_spacing/fail.gds; \
	expect pass python3 scripts/own/ir_share.py $(OWN_CASES)/ir_share/channel_pass.json $(OWN_CASES)/ir_share/top_pass.json; \
	expect fail python3 scripts/own/ir_share.py $(OWN_CASES)/ir_share/channel_pass.json $(OWN_CASES)/ir_share/top_over.json; \
	expect fail python3 scripts/own/ir_share.py $(OWN_CASES)/ir_share/channel_pass.json $(OWN_CASES)/ir_share/top_no_figure.json; \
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
	echo "own cases: every check failed its bad inputs and passed its good ones"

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
	expect fail env OWN_BUILD=$(OWN)/cases/four_state_channel python3 scripts/own/four_state_reset.py \
	  $(top_synth) $(OWN)/cases/channel_rsp_valid_no_reset.v; \
	expect fail env OWN_BUILD=$(OWN)/cases/four_state_top python3 scripts/own/four_state_reset.py \
	  $(OWN)/cases/top_push_valid_no_reset.v $(channel_synth); \
	echo "own cases: the four-state check failed its bad netlists"
	$(MAKE) -f flow/own.mk own-cases-ci
