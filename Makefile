SHELL := /bin/bash
NUM_CORES ?= 4
export NUM_CORES

.PHONY: check bench bench-channel model clean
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
