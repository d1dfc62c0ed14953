# ----------------------------------------------------------------------------
# backend.mk   clock tree, routing, finish and sign-off
# ----------------------------------------------------------------------------

# This file is read before flow.mk, so the defaults are repeated here and the
# stage inputs are expanded late
FLOW_OUT        ?= $(CURDIR)/build/flow
BASE_OUT        ?= $(FLOW_OUT)
BACKEND_THREADS ?= 8
export BACKEND_THREADS

# Detailed routing takes most of a pass, so its stages get more threads. The
# count is fixed, because the router's result depends on it.
ROUTE_THREADS   := 14
ROUTE_OPENROAD   = BACKEND_THREADS=$(ROUTE_THREADS) openroad -no_init -threads $(ROUTE_THREADS) -exit
SIGNOFF_ARGS    ?=

BACKEND_OPENROAD = openroad -no_init -threads $(BACKEND_THREADS) -exit
BACKEND_COMMON   = flow/common.tcl flow/corners.tcl

.PHONY: cts global-route route route-eco route-repair route-tune finish signoff signoff-base signoff-views wire-rc rc-correlation rc-correlation-global wire-rc-fails

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree and its repairs, then the mirroring in a new session: in the tree
# builder's session the mirroring did not repeat on one database
INPUTS_cts = $(FLOW_OUT)/place.odb flow/clock_tree.tcl flow/clock_tree_mirror.tcl $(FLOW_SDC) $(BACKEND_COMMON)

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.inputs
	$(call run_stage,clock_tree,$(BACKEND_OPENROAD) flow/clock_tree.tcl)
	$(call run_stage,clock_tree_mirror,$(BACKEND_OPENROAD) flow/clock_tree_mirror.tcl)

cts: $(FLOW_OUT)/cts.odb

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

INPUTS_global_route = $(FLOW_OUT)/cts.odb flow/global_route.tcl $(FLOW_SDC) $(BACKEND_COMMON)

$(FLOW_OUT)/global_route.odb: $(FLOW_OUT)/global_route.inputs
	$(call run_stage,global_route,$(BACKEND_OPENROAD) flow/global_route.tcl)

global-route: $(FLOW_OUT)/global_route.odb

INPUTS_route = $(FLOW_OUT)/global_route.odb flow/route.tcl $(FLOW_SDC) $(BACKEND_COMMON)

$(FLOW_OUT)/route.odb: $(FLOW_OUT)/route.inputs
	$(call run_stage,route,$(ROUTE_OPENROAD) flow/route.tcl)

route: $(FLOW_OUT)/route.odb

# Port registers left late by branch delay buffers are moved back on the
# routed database. Not in the chain to finish yet: its detailed route takes a
# full first iteration (about 40 minutes) even for the five clock nets.
INPUTS_route_eco = $(FLOW_OUT)/route.odb flow/route_eco.tcl $(FLOW_SDC) $(BACKEND_COMMON)

$(FLOW_OUT)/route_eco.odb: $(FLOW_OUT)/route_eco.inputs
	$(call run_stage,route_eco,$(BACKEND_OPENROAD) flow/route_eco.tcl)

route-eco: $(FLOW_OUT)/route_eco.odb

# Slew, setup and hold misses of the extracted routed database are repaired,
# and the changed nets are routed again. The detailed route works through the
# whole layout, so the stage needs the memory of the route stage.
INPUTS_route_repair = $(FLOW_OUT)/route.odb flow/route_repair.tcl $(FLOW_SDC) $(BACKEND_COMMON)

$(FLOW_OUT)/route_repair.odb: $(FLOW_OUT)/route_repair.inputs
	$(call run_stage,route_repair,$(ROUTE_OPENROAD) flow/route_repair.tcl)

route-repair: $(FLOW_OUT)/route_repair.odb

# The last slew and hold misses of the repaired routed database are mended
# by Vt swaps, which change no pin or wire, so nothing is routed again
INPUTS_route_tune = $(FLOW_OUT)/route_repair.odb flow/route_tune.tcl flow/slew_report.tcl $(FLOW_SDC) $(BACKEND_COMMON)

$(FLOW_OUT)/route_tune.odb: $(FLOW_OUT)/route_tune.inputs
	$(call run_stage,route_tune,$(BACKEND_OPENROAD) flow/route_tune.tcl)

route-tune: $(FLOW_OUT)/route_tune.odb

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

# Per-layer wire values fitted to the extraction of a routed database, and
# setup on placement estimates against the extraction on the worst 100
# endpoints (10 ps). Both stop on a missing SPEF and on one cut short.
WIRE_RC_DB   ?= $(FLOW_OUT)/route.odb
WIRE_RC_SPEF ?= $(FLOW_OUT)/route.spef

wire-rc: $(WIRE_RC_DB)
	FLOW_DB=$(WIRE_RC_DB) FLOW_SPEF=$(WIRE_RC_SPEF) WIRE_RC_VALUES=$(FLOW_OUT)/wire_rc_values.tcl \
	    $(BACKEND_OPENROAD) scripts/wire_rc.tcl

rc-correlation: $(WIRE_RC_DB)
	FLOW_DB=$(WIRE_RC_DB) FLOW_SPEF=$(WIRE_RC_SPEF) $(BACKEND_OPENROAD) scripts/rc_correlation.tcl

# The same comparison with the estimates of the global-route stage: the
# database is routed globally again and its wires estimated per layer
rc-correlation-global: $(WIRE_RC_DB)
	RC_ESTIMATE=global_route FLOW_DB=$(WIRE_RC_DB) FLOW_SPEF=$(WIRE_RC_SPEF) $(BACKEND_OPENROAD) scripts/rc_correlation.tcl

wire-rc-fails: $(WIRE_RC_DB)
	mkdir -p $(OWN_FAILS)/wire_rc
	head -n $$(( $$(wc -l < $(WIRE_RC_SPEF)) / 2 )) $(WIRE_RC_SPEF) > $(OWN_FAILS)/wire_rc/cut.spef
	$(call expect_outcome,wire_rc_missing_spef,env FLOW_OUT=$(OWN_FAILS)/wire_rc FLOW_DB=$(WIRE_RC_DB) FLOW_SPEF=$(OWN_FAILS)/wire_rc/missing.spef WIRE_RC_VALUES=$(OWN_FAILS)/wire_rc/values.tcl $(BACKEND_OPENROAD) scripts/wire_rc.tcl,1,wire_rc: cannot read)
	$(call expect_outcome,wire_rc_cut_spef,env FLOW_OUT=$(OWN_FAILS)/wire_rc FLOW_DB=$(WIRE_RC_DB) FLOW_SPEF=$(OWN_FAILS)/wire_rc/cut.spef WIRE_RC_VALUES=$(OWN_FAILS)/wire_rc/values.tcl $(BACKEND_OPENROAD) scripts/wire_rc.tcl,1,WIRE RC ERROR)
	$(call expect_outcome,rc_correlation_missing_spef,env FLOW_OUT=$(OWN_FAILS)/wire_rc FLOW_DB=$(WIRE_RC_DB) FLOW_SPEF=$(OWN_FAILS)/wire_rc/missing.spef $(BACKEND_OPENROAD) scripts/rc_correlation.tcl,2,RC CORRELATION ERROR cannot read)
	$(call expect_outcome,rc_correlation_unknown_estimate,env RC_ESTIMATE=extraction FLOW_OUT=$(OWN_FAILS)/wire_rc FLOW_DB=$(WIRE_RC_DB) FLOW_SPEF=$(WIRE_RC_SPEF) $(BACKEND_OPENROAD) scripts/rc_correlation.tcl,2,RC CORRELATION ERROR RC_ESTIMATE is extraction)
	$(call expect_outcome,rc_correlation_cut_spef,env FLOW_OUT=$(OWN_FAILS)/wire_rc FLOW_DB=$(WIRE_RC_DB) FLOW_SPEF=$(OWN_FAILS)/wire_rc/cut.spef $(BACKEND_OPENROAD) scripts/rc_correlation.tcl,2,RC CORRELATION ERROR)

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

INPUTS_finish = $(FLOW_OUT)/route_tune.odb flow/finish.tcl $(FLOW_SDC) $(BACKEND_COMMON)

$(FLOW_OUT)/final/iotlb.gds: $(FLOW_OUT)/finish.inputs
	$(call run_stage,finish,$(BACKEND_OPENROAD) flow/finish.tcl)

finish: $(FLOW_OUT)/final/iotlb.gds

$(FLOW_OUT)/final/iotlb.odb: $(FLOW_OUT)/final/iotlb.gds ;

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The sign-off configuration names fixed paths; they link to this build by
# relative paths
signoff-views: $(BASE_OUT)/final/iotlb.gds $(FLOW_OUT)/synth.v
	mkdir -p build/iotlb/synth build/iotlb/final
	ln -sfr $(FLOW_OUT)/synth.v build/iotlb/synth/iotlb.v
	ln -sfr $(BASE_OUT)/final/iotlb.odb build/iotlb/final/iotlb.odb
	ln -sfr $(BASE_OUT)/final/iotlb.gds build/iotlb/final/iotlb.gds

# The base revision alone: every check of the command at the base budgets
signoff-base: signoff-views
	signoff run signoff/iotlb.toml -D variant=base -j $(BACKEND_THREADS) --out build/signoff/iotlb-base $(SIGNOFF_ARGS)

# The project's own checks of what the command does not measure (floorplan,
# scan, walker corridor and Vt mix targets, shift constraints, clock tree)
PROJECT_CHECKS = flow-check ci-flow flow-check-fails walker-check check-vt own-checks-fail clock-report clock-report-fails
