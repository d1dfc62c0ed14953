# ----------------------------------------------------------------------------
# func_eco.mk   1.1 base revision by functional ECO on the start
# ----------------------------------------------------------------------------

# Release 1.1 only, run at commit d681989 with start.mk beside it in mk/.
# The Makefile no longer reads it.

# This file is read before flow.mk, so the defaults are repeated here
FLOW_OUT  ?= $(CURDIR)/build/flow
FLOW_SDC  ?= constraints/iotlb_func.sdc
BASE_OUT  ?= $(CURDIR)/build/iotlb-base

.PHONY: func-eco

INPUTS_func_eco = $(START_DB) flow/func_eco.tcl flow/eco_common.tcl flow/vt_apply.tcl flow/eco_attempts.tcl flow/eco_route.tcl flow/eco_final.tcl eco/no_access_pins.txt \
                  flow/settings.tcl $(abspath $(FLOW_SDC)) $(BACKEND_COMMON)

$(BASE_OUT)/eco.inputs: $(INPUTS_func_eco) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_func_eco) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of func_eco changed"; fi

# The patch and the global route run in one session, and each detailed route
# attempt in a session of its own, at the routing stages' thread count
$(BASE_OUT)/final/iotlb.gds: $(BASE_OUT)/eco.inputs
	@echo "== func_eco"
	@start=$$(date +%s); \
	FLOW_OUT=$(BASE_OUT) FLOW_SDC=$(abspath $(FLOW_SDC)) FUNC_ECO_START_DB=$(START_DB) ECO_THREADS=$(ROUTE_THREADS) \
	    openroad -no_init -threads $(ROUTE_THREADS) -exit flow/func_eco.tcl > $(BASE_OUT)/func_eco.log 2>&1 \
	    || { tail -40 $(BASE_OUT)/func_eco.log; exit 1; }; \
	echo "func_eco $$(( $$(date +%s) - start )) s" >> $(BASE_OUT)/runtimes.txt

func-eco: $(BASE_OUT)/final/iotlb.gds

$(BASE_OUT)/final/iotlb.odb: $(BASE_OUT)/final/iotlb.gds ;

# ----------------------------------------------------------------------------
# Checks of the patch
# ----------------------------------------------------------------------------

.PHONY: scan-sim-base clock-report-start

# The chains of the base revision as the stage traced them, shifted on its
# final netlist
scan-sim-base: $(BASE_OUT)/final/iotlb.gds
	CHAINS_REPORT=$(BASE_OUT)/scan_chains.rpt FLOW_HOME=$(FLOW_HOME) \
	    scripts/scan_shift.sh $(CHECK_OUT)/scan-base $(BASE_OUT)/final/iotlb.v

# The clock trees of the start, to compare with the base revision's
clock-report-start: $(START_DB)
	FLOW_DB=$(START_DB) CLOCK_REPORT=$(START_OUT)/clock_report.rpt \
	    openroad -no_init -threads 4 -exit scripts/clock_report.tcl
