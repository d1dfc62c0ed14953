# ----------------------------------------------------------------------------
# Makefile   build, test and sign-off of the I/O TLB
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
THREADS ?= 8
VARIANT ?= base

.PHONY: all ci ci-function ci-early bench bench-build lint signoff-function clean

all: place

include $(wildcard mk/*.mk)

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

RTL_FILES   := $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MODEL_FILES := $(wildcard tb/models/*.sv)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module iotlb $(RTL_FILES) $(MODEL_FILES)

bench-build:
	mkdir -p build/bench-local
	verilator --binary --timing -Wno-fatal -j $(THREADS) --Mdir build/bench-local/obj \
	  --top-module iotlb_tb $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES)

bench: bench-build
	for args in $$(python3 -c 'import json;print(" ".join(a.replace(" ","@") for a in json.load(open("design.json"))["bench"]["plusargs"]))'); do \
	  echo "== $$args"; build/bench-local/obj/Viotlb_tb $${args//@/ } +period_ns=0.909 > build/bench-local/run.log || exit 1; \
	  tail -3 build/bench-local/run.log; grep -q "^BENCH PASS" build/bench-local/run.log || exit 1; \
	done

signoff-function:
	signoff run signoff/iotlb.toml -D variant=$(VARIANT) -j $(THREADS) --only lock,design,bench,mutants --out build/signoff/function

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Function, flow, the four-state check and the own checks' failing cases run
# side by side; then the early sign-off judges the constraints on the stitched
# placement, the chains are shifted and the bump feed points are compared
ci:
	$(MAKE) -j 3 ci-function ci-flow xcheck own-checks-fail FLOW_THREADS=6
	$(MAKE) ci-early scan-sim power-sources-check

ci-function:
	signoff run signoff/iotlb.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-early: $(FLOW_OUT)/scan_stitch.odb
	signoff run signoff/iotlb.toml -j 4 --early $(FLOW_OUT)/scan_stitch.odb --out build/signoff/ci-early


clean:
	rm -rf build/*
