# ----------------------------------------------------------------------------
# eco.mk   ECO revision on the routed base database
# ----------------------------------------------------------------------------

# This file is read before flow.mk, like backend.mk, so the base folder's
# default is repeated here. The base revision is the flow's finished layout.
FLOW_OUT    ?= $(CURDIR)/build/flow
BASE_OUT    ?= $(FLOW_OUT)
ECO_OUT     ?= $(CURDIR)/build/iotlb-eco
# The ECO's detailed route runs at the routing stages' fixed thread count
ECO_THREADS := $(ROUTE_THREADS)
ECO_SDC     := $(ECO_OUT)/constraints/iotlb_func.sdc

.PHONY: eco signoff-eco signoff check-vt-eco

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The base constraints stay as they are; the ECO's budgets are a patch that
# is applied to a copy, and a patch that no longer applies exactly stops here
$(ECO_SDC): constraints/iotlb_func.sdc eco/iotlb_func.sdc.patch
	rm -rf $(ECO_OUT)/constraints
	mkdir -p $(ECO_OUT)/constraints
	cp constraints/iotlb_func.sdc $(ECO_OUT)/constraints/
	patch -d $(ECO_OUT) -p1 --fuzz=0 --no-backup-if-mismatch < eco/iotlb_func.sdc.patch

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

INPUTS_eco = $(BASE_OUT)/final/iotlb.odb flow/eco.tcl flow/eco_common.tcl flow/slew_report.tcl flow/vt_apply.tcl flow/eco_attempts.tcl flow/eco_route.tcl flow/eco_final.tcl eco/no_access_pins.txt doc/walker_pins.rst $(ECO_SDC) $(BACKEND_COMMON)

$(ECO_OUT)/eco.inputs: $(INPUTS_eco) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_eco) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of eco changed"; fi

$(ECO_OUT)/final/iotlb.gds: $(ECO_OUT)/eco.inputs
	@echo "== eco"
	@start=$$(date +%s); \
	FLOW_OUT=$(ECO_OUT) FLOW_SDC=$(ECO_SDC) ECO_BASE_DB=$(BASE_OUT)/final/iotlb.odb ECO_THREADS=$(ECO_THREADS) \
	    openroad -no_init -threads $(ECO_THREADS) -exit flow/eco.tcl > $(ECO_OUT)/eco.log 2>&1 \
	    || { tail -40 $(ECO_OUT)/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" >> $(ECO_OUT)/runtimes.txt

eco: $(ECO_OUT)/final/iotlb.gds

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The ECO's configuration reads the base's synthesized netlist and final
# database (the frozen start) through the links of signoff-views
signoff-eco: signoff-views $(ECO_OUT)/final/iotlb.gds
	signoff run signoff/iotlb.toml -D variant=eco -j $(BACKEND_THREADS) --out build/signoff/iotlb-eco $(SIGNOFF_ARGS)

# The Vt mix target holds for the ECO revision too
check-vt-eco: $(ECO_OUT)/final/iotlb.gds
	scripts/check_vt.py $(ECO_OUT)/final/iotlb.v

SIGNOFF_THREADS = 7

# Both revisions to GDS, every check of the command on each (the base at the
# base budgets, the ECO at the final ones), side by side, then the project's
# own checks. All of them run before the result is given.
signoff: signoff-views $(ECO_OUT)/final/iotlb.gds
	mkdir -p build/signoff
	status=0; \
	for variant in base eco; do \
	    signoff run signoff/iotlb.toml -D variant=$$variant -j $(SIGNOFF_THREADS) \
	        --out build/signoff/iotlb-$$variant $(SIGNOFF_ARGS) > build/signoff/iotlb-$$variant.log 2>&1 & \
	    eval pid_$$variant=$$!; \
	done; \
	for variant in base eco; do \
	    eval wait \$$pid_$$variant || status=1; \
	    echo "== signoff iotlb-$$variant"; tail -3 build/signoff/iotlb-$$variant.log; \
	done; \
	$(MAKE) -k $(PROJECT_CHECKS) check-vt-eco || status=1; \
	exit $$status
