SHELL := /bin/bash
NUM_CORES ?= 4
export NUM_CORES

.PHONY: check lint bench bench-channel model signoff handoff clean

-include flow/flow.mk
-include flow/own.mk

RTL_FILES := rtl/sga_pkg.sv $(filter-out rtl/sga_pkg.sv,$(sort $(wildcard rtl/*.sv)))

check:
	bash .ci/check.sh

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module sga_top $(RTL_FILES) \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v -DFUNCTIONAL

bench:
	signoff run signoff/sga_top.toml --only lock,design,bench

bench-channel:
	signoff run signoff/sga_channel.toml --only lock,design,bench

model:
	$(MAKE) -C model

clean:
	rm -rf build/*
