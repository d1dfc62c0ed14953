# ----------------------------------------------------------------------------
# flow.mk   synthesis through placement of the I/O TLB
# ----------------------------------------------------------------------------

FLOW_OUT     ?= $(CURDIR)/build/flow
FLOW_RTL     ?= $(sort $(wildcard rtl/*.sv))
FLOW_THREADS ?= 8
FLOW_HOME    ?= /opt/orfs/flow
FLOW_SDC     ?= constraints/iotlb_func.sdc
SHIFT_SDC    ?= constraints/iotlb_shift.sdc

export FLOW_OUT FLOW_HOME
export FLOW_RTL := $(abspath $(FLOW_RTL))
export FLOW_SDC := $(abspath $(FLOW_SDC))
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit
COMMON   := flow/common.tcl flow/settings.tcl

.PHONY: flow-synth flow-scan flow-floorplan flow-grid flow-global-place flow-stitch \
        place flow-check flow-check-fails ci-flow walker-check walker-picture register-area power-sources power-sources-check flow-clean FORCE

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage's stamp is rewritten only when the content of its inputs changes,
# so make redoes the stage only then, whatever the files' times
.SECONDEXPANSION:
$(FLOW_OUT)/%.inputs: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

# Each stage runs with its log in the build folder and records its run time
define run_stage
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) > $(FLOW_OUT)/$(1).log 2>&1 || { tail -40 $(FLOW_OUT)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_OUT)/runtimes.txt
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

INPUTS_synth := $(FLOW_RTL) flow/synth.tcl

$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.inputs
	$(call run_stage,synth,yosys -c flow/synth.tcl)

flow-synth: $(FLOW_OUT)/synth.v

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

INPUTS_scan := $(FLOW_OUT)/synth.v flow/scan_insert.tcl $(COMMON)

$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/scan.inputs
	$(call run_stage,scan,$(OPENROAD) flow/scan_insert.tcl)

flow-scan: $(FLOW_OUT)/scan.odb

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

INPUTS_floorplan := $(FLOW_OUT)/scan.odb flow/floorplan.tcl $(COMMON)

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.inputs
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

flow-floorplan: $(FLOW_OUT)/floorplan.odb

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

INPUTS_power_grid := $(FLOW_OUT)/floorplan.odb flow/power_grid.tcl $(COMMON)

$(FLOW_OUT)/power_grid.odb: $(FLOW_OUT)/power_grid.inputs
	$(call run_stage,power_grid,$(OPENROAD) flow/power_grid.tcl)

flow-grid: $(FLOW_OUT)/power_grid.odb

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

INPUTS_global_place := $(FLOW_OUT)/power_grid.odb flow/global_place.tcl $(FLOW_SDC) $(COMMON)

$(FLOW_OUT)/global_place.odb: $(FLOW_OUT)/global_place.inputs
	$(call run_stage,global_place,$(OPENROAD) flow/global_place.tcl)

flow-global-place: $(FLOW_OUT)/global_place.odb

INPUTS_scan_stitch := $(FLOW_OUT)/global_place.odb flow/scan_stitch.tcl $(FLOW_SDC) $(COMMON)

$(FLOW_OUT)/scan_stitch.odb: $(FLOW_OUT)/scan_stitch.inputs
	$(call run_stage,scan_stitch,$(OPENROAD) flow/scan_stitch.tcl)

flow-stitch: $(FLOW_OUT)/scan_stitch.odb

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

INPUTS_detail_place := $(FLOW_OUT)/scan_stitch.odb flow/detail_place.tcl $(FLOW_SDC) $(COMMON)

$(FLOW_OUT)/place.odb: $(FLOW_OUT)/detail_place.inputs
	$(call run_stage,detail_place,$(OPENROAD) flow/detail_place.tcl)

place: $(FLOW_OUT)/place.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The checks read this build's placement unless given the database of a
# release (FLOORPLAN_DB), and their failing cases a placed database
# (PLACED_DB) that they damage in a copy
FLOORPLAN_DB ?= $(FLOW_OUT)/place.odb
PLACED_DB    ?= $(FLOW_OUT)/place.odb

# Floorplan and scan targets on the placed database
flow-check: $(FLOORPLAN_DB)
	FLOW_DB=$(FLOORPLAN_DB) $(OPENROAD) scripts/check_floorplan.tcl

# CI: through global placement and stitching, which stop on an unconstrained
# endpoint, a constraint that matches nothing, an illegal macro or an
# unconnected supply pin; then the shift constraints and the floorplan targets
ci-flow: $(FLOW_OUT)/scan_stitch.odb
	FLOW_SDC=$(abspath $(SHIFT_SDC)) $(OPENROAD) flow/check_shift.tcl
	FLOW_DB=$(FLOW_OUT)/scan_stitch.odb $(OPENROAD) scripts/check_floorplan.tcl

# Walker registers in the corridor, on the placed database
walker-check: $(FLOORPLAN_DB)
	FLOW_DB=$(FLOORPLAN_DB) $(OPENROAD) scripts/check_walker.tcl

# Picture of the walker registers and the corridor on the placed database
walker-picture: $(FLOW_OUT)/place.odb
	FLOW_DB=$< BOXES=$(FLOW_OUT)/walker.boxes $(OPENROAD) scripts/walker_picture.tcl
	scripts/walker_picture.py $(FLOW_OUT)/walker.boxes $(FLOW_OUT)/walker.png

# Register count and area of each unit against the walker corridor's area
register-area: $(FLOW_OUT)/global_place.odb
	FLOW_DB=$< $(OPENROAD) scripts/register_area.tcl

# Bump feed points for sign-off's IR check, generated from the grid; CI holds
# the committed file to the grid that the flow builds
power-sources: $(FLOW_OUT)/power_grid.odb
	FLOW_DB=$< SOURCES_TOML=signoff/iotlb-power.toml $(OPENROAD) scripts/power_sources.tcl

power-sources-check: $(FLOW_OUT)/power_grid.odb
	FLOW_DB=$< SOURCES_TOML=$(FLOW_OUT)/iotlb-power.toml $(OPENROAD) scripts/power_sources.tcl
	diff $(FLOW_OUT)/iotlb-power.toml signoff/iotlb-power.toml

flow-clean:
	rm -rf $(FLOW_OUT)

# The floorplan check must fail on a database whose miss pins were moved west,
# and the stage checks on an unmatched constraint, a macro in the notch and an
# open supply pin
flow-check-fails: $(PLACED_DB)
	FLOW_DB=$(PLACED_DB) FLOW_BAD_DB=$(FLOW_OUT)/moved_pin_group.odb \
	    $(OPENROAD) tests/cases/moved_pin_group.tcl > $(FLOW_OUT)/moved_pin_group.log 2>&1
	if FLOW_DB=$(FLOW_OUT)/moved_pin_group.odb $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(FLOW_OUT)/check_fails.log 2>&1; then \
	    echo "check_floorplan passed a database with moved pins"; exit 1; fi
	grep -A4 "FLOORPLAN CHECK FAILED" $(FLOW_OUT)/check_fails.log
	$(OPENROAD) tests/cases/flow_checks_fail.tcl
