# ----------------------------------------------------------------------------
# owncheck.mk   Vt mix check and its failing cases
# ----------------------------------------------------------------------------

VT_INPUT   ?= $(FLOW_OUT)/final/iotlb.v
CHECK_OUT  ?= $(CURDIR)/build/owncheck
OWN_FAILS   = $(CHECK_OUT)/own-fails

.PHONY: check-vt own-checks-fail clock-report clock-report-fails

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

check-vt:
	scripts/check_vt.py $(VT_INPUT)

# ----------------------------------------------------------------------------
# Failing cases
# ----------------------------------------------------------------------------

# $(1) case, $(2) command, $(3) exit status and $(4) text that the output must hold
define expect_outcome
	@$(2) > $(OWN_FAILS)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne $(3) ]; then cat $(OWN_FAILS)/$(1).log; echo "MISSED $(1): exit $$status, not $(3)"; exit 1; fi; \
	if ! grep -qF -- '$(4)' $(OWN_FAILS)/$(1).log; then cat $(OWN_FAILS)/$(1).log; echo "MISSED $(1): no '$(4)'"; exit 1; fi; \
	echo "$(1): exit $$status, $(4)"
endef

# The case at exactly the limit must pass, so that the others show the limit
# and not a check that always fails
own-checks-fail:
	mkdir -p $(OWN_FAILS)
	$(call expect_outcome,vt_heavy_netlist,scripts/check_vt.py tests/cases/vt_slvt_heavy.v,1,VT FAIL SLVT share 40.00% is above the limit of 32%)
	$(call expect_outcome,vt_heavy_def,scripts/check_vt.py tests/cases/vt_slvt_heavy.def,1,VT FAIL SLVT share 40.00% is above the limit of 32%)
	$(call expect_outcome,vt_tighter_limit,scripts/check_vt.py --limit 30 tests/cases/vt_slvt_at_limit.v,1,VT FAIL SLVT share 32.00% is above the limit of 30%)
	$(call expect_outcome,vt_at_limit,scripts/check_vt.py tests/cases/vt_slvt_at_limit.v,0,VT PASS SLVT share 32.00% is within the limit of 32%)
	$(call expect_outcome,vt_unflavored_cell,scripts/check_vt.py tests/cases/vt_unflavored_cell.v,2,VT ERROR tests/cases/vt_unflavored_cell.v:12: cell INVx1 has no Vt flavor)
	$(call expect_outcome,vt_short_components,scripts/check_vt.py tests/cases/vt_short_components.def,2,VT ERROR tests/cases/vt_short_components.def: COMPONENTS declares 19 but 18 were read)
	$(call expect_outcome,vt_missing_input,scripts/check_vt.py $(OWN_FAILS)/missing.v,2,VT ERROR cannot read $(OWN_FAILS)/missing.v)
	$(call expect_outcome,vt_looser_limit,scripts/check_vt.py --limit 40 tests/cases/vt_slvt_heavy.v,2,VT ERROR --limit 40 is outside 0 to 32 percent)
	@echo "OWN CHECKS FAIL AS THEY SHOULD"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

CLOCK_DB     ?= $(FLOW_OUT)/final/iotlb.odb
CLOCK_REPORT ?= $(FLOW_OUT)/clock_report.rpt

# Insertion delay and skew of each clock on the final database, with its
# extracted parasitics; it fails on a clock with no built tree, as on the
# placed database
clock-report:
	FLOW_DB=$(CLOCK_DB) CLOCK_REPORT=$(CLOCK_REPORT) \
	    openroad -no_init -threads 4 -exit scripts/clock_report.tcl

clock-report-fails:
	mkdir -p $(OWN_FAILS)
	$(call expect_outcome,clock_unbuilt,env FLOW_DB=$(PLACED_DB) CLOCK_REPORT=$(OWN_FAILS)/clock_place.rpt \
	    openroad -no_init -threads 4 -exit scripts/clock_report.tcl,1,core_clk has no built tree)
