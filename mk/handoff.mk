# ----------------------------------------------------------------------------
# handoff.mk   views of the finished block for chip integration
# ----------------------------------------------------------------------------

# 'make handoff' writes the views of both revisions. 'make handoff-revision'
# writes one: VARIANT=base takes the views from the finish stage's database,
# VARIANT=eco from the ECO stage's, each with its own functional constraints
ifeq ($(VARIANT),eco)
HANDOFF_OUT      := $(ECO_OUT)
HANDOFF_FUNC_SDC := $(ECO_SDC)
HANDOFF_FINISH   := eco
else ifeq ($(VARIANT),base)
HANDOFF_OUT      := $(BASE_OUT)
HANDOFF_FUNC_SDC := $(FLOW_SDC)
HANDOFF_FINISH   := finish
else
$(error VARIANT must be base or eco, not '$(VARIANT)')
endif

# HANDOFF_FROM names another folder that holds final/iotlb.odb, such as a copy
# of a database under study. Its views are written there, and a missing
# database stops the run, since no stage of this checkout built it.
ifdef HANDOFF_FROM
HANDOFF_OUT      := $(abspath $(HANDOFF_FROM))
endif

HANDOFF_DIR      := $(HANDOFF_OUT)/handoff
HANDOFF_DB       := $(HANDOFF_OUT)/final/iotlb.odb
HANDOFF_CORNERS  := ss tt ff
HANDOFF_SPEF     := $(wildcard $(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/final/iotlb_%.spef))
HANDOFF_THREADS  ?= 4
HANDOFF_OPENROAD  = openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_COMMON   := flow/handoff.tcl flow/common.tcl flow/corners.tcl doc/walker_pins.rst
HANDOFF_ENV       = FLOW_OUT=$(HANDOFF_OUT) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VARIANT=$(VARIANT)

HANDOFF_FUNC_LIBS  := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/iotlb_%.lib)
HANDOFF_SHIFT_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/iotlb_shift_%.lib)
HANDOFF_VIEWS      := $(addprefix $(HANDOFF_DIR)/,iotlb.lef iotlb.v iotlb_pwr.v iotlb_pins.txt \
                        iotlb_func.sdc iotlb_shift.sdc) $(HANDOFF_FUNC_LIBS) $(HANDOFF_SHIFT_LIBS)

.PHONY: handoff handoff-revision handoff-check-fails change-list change-list-fails
.SECONDARY: $(addprefix $(HANDOFF_OUT)/handoff_,sdc_func.inputs sdc_shift.inputs \
              $(HANDOFF_CORNERS:%=lib_func_%.inputs) $(HANDOFF_CORNERS:%=lib_shift_%.inputs))

# A stage of the views, with its log and run time in the revision's folder
define handoff_stage
	@echo "== $(1) ($(VARIANT))"
	@start=$$(date +%s); \
	$(HANDOFF_ENV) $(2) > $(HANDOFF_OUT)/$(1).log 2>&1 || { tail -40 $(HANDOFF_OUT)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(HANDOFF_OUT)/runtimes.txt
endef

# A stage's stamp changes only with the content of its inputs
$(HANDOFF_OUT)/handoff_%.inputs: $$(INPUTS_handoff_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_handoff_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of handoff_$* changed"; fi

# The views are written from the final database as it stands. The stage that
# writes it runs only when there is none. The base revision's database has
# its own rule, which the ECO stage follows.
ifdef HANDOFF_FROM
$(HANDOFF_DB):
	@echo "no database $@ in HANDOFF_FROM"; exit 1
else ifneq ($(VARIANT),base)
$(HANDOFF_DB):
	$(MAKE) $(HANDOFF_FINISH)
endif

# ----------------------------------------------------------------------------
# Abstract, netlists and pin order
# ----------------------------------------------------------------------------

INPUTS_handoff_layout := $(HANDOFF_DB) $(HANDOFF_COMMON)

$(HANDOFF_DIR)/iotlb.lef $(HANDOFF_DIR)/iotlb.v $(HANDOFF_DIR)/iotlb_pwr.v \
$(HANDOFF_DIR)/iotlb_pins.txt &: $(HANDOFF_OUT)/handoff_layout.inputs
	$(call handoff_stage,handoff_layout,HANDOFF_VIEW=layout $(HANDOFF_OPENROAD) flow/handoff.tcl)

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

HANDOFF_SDC_func  := $(HANDOFF_FUNC_SDC)
HANDOFF_SDC_shift := $(abspath $(SHIFT_SDC))

INPUTS_handoff_sdc_func  := $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_SDC_func) $(HANDOFF_COMMON)
INPUTS_handoff_sdc_shift := $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_SDC_shift) $(HANDOFF_COMMON)

$(HANDOFF_DIR)/iotlb_%.sdc: $(HANDOFF_OUT)/handoff_sdc_%.inputs
	$(call handoff_stage,handoff_sdc_$*,HANDOFF_VIEW=sdc HANDOFF_MODE=$* HANDOFF_SDC=$(HANDOFF_SDC_$*) \
	    $(HANDOFF_OPENROAD) flow/handoff.tcl)

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# A driving cell on the inputs would be counted into every arc of the models,
# so they read each mode's constraints without it. The shift constraints need
# this as much as the functional ones: with the driver, the shift model's
# core_clk insertion and every clock-to-output arc read 107 ps later, and the
# setup and hold arcs 22 to 99 ps apart (SS, at the clock tree).
$(HANDOFF_OUT)/iotlb_%_model.sdc: $$(HANDOFF_SDC_$$*)
	@mkdir -p $(@D)
	awk '/^[ \t]*set_driving_cell/ {skip = 1} skip {removed++; skip = /\\$$/; next} {print} \
	     END {if (!removed) {print "no set_driving_cell in $<" > "/dev/stderr"; exit 1}}' $< > $@.new
	mv $@.new $@

HANDOFF_MODEL_INPUTS = $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_OUT)/iotlb_$(1)_model.sdc \
                       scripts/liberty_supplies.py $(HANDOFF_COMMON)

$(foreach corner,$(HANDOFF_CORNERS),$(eval INPUTS_handoff_lib_func_$(corner)  := $(call HANDOFF_MODEL_INPUTS,func)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval INPUTS_handoff_lib_shift_$(corner) := $(call HANDOFF_MODEL_INPUTS,shift)))

$(HANDOFF_FUNC_LIBS): $(HANDOFF_DIR)/iotlb_%.lib: $(HANDOFF_OUT)/handoff_lib_func_%.inputs
	$(call handoff_stage,handoff_lib_func_$*,HANDOFF_VIEW=liberty HANDOFF_MODE=func HANDOFF_CORNER=$* \
	    HANDOFF_SDC=$(HANDOFF_OUT)/iotlb_func_model.sdc $(HANDOFF_OPENROAD) flow/handoff.tcl)

$(HANDOFF_SHIFT_LIBS): $(HANDOFF_DIR)/iotlb_shift_%.lib: $(HANDOFF_OUT)/handoff_lib_shift_%.inputs
	$(call handoff_stage,handoff_lib_shift_$*,HANDOFF_VIEW=liberty HANDOFF_MODE=shift HANDOFF_CORNER=$* \
	    HANDOFF_SDC=$(HANDOFF_OUT)/iotlb_shift_model.sdc $(HANDOFF_OPENROAD) flow/handoff.tcl)

# ----------------------------------------------------------------------------
# Parasitics and check
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so a corner whose SPEF the final
# stage did not write (TT in the base) is handed the SS extraction under its
# own name. A revision without any extraction gets no SPEF, and the check
# then fails.
handoff-revision: $(HANDOFF_VIEWS)
	cp $(HANDOFF_OUT)/final/iotlb.gds $(HANDOFF_DIR)/
	@for corner in $(HANDOFF_CORNERS); do \
	    if [ -f $(HANDOFF_OUT)/final/iotlb_$$corner.spef ]; then \
	        cp $(HANDOFF_OUT)/final/iotlb_$$corner.spef $(HANDOFF_DIR)/; \
	    elif [ -f $(HANDOFF_OUT)/final/iotlb_ss.spef ]; then \
	        echo "no SPEF for $$corner: the SS extraction is handed off under its name"; \
	        cp $(HANDOFF_OUT)/final/iotlb_ss.spef $(HANDOFF_DIR)/iotlb_$$corner.spef; \
	    else \
	        echo "no extracted SPEF for $$corner: the views are estimates"; \
	        rm -f $(HANDOFF_DIR)/iotlb_$$corner.spef; \
	    fi; \
	done
	@$(HANDOFF_ENV) HANDOFF_VIEW=check $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_OUT)/handoff_check.log 2>&1; \
	status=$$?; cat $(HANDOFF_DIR)_check.rpt || tail -40 $(HANDOFF_OUT)/handoff_check.log; exit $$status

# Both revisions, each from its own final database
handoff:
	$(MAKE) handoff-revision VARIANT=base
	$(MAKE) handoff-revision VARIANT=eco

# The check must fail on a copy of the views with a pin renamed in the
# abstract and the slow model, M3 left open in the abstract, an empty typical
# model, a pin order with two walker pins swapped, VDD a signal pin again in
# the fast model, no typical shift model, chain 3's scan arcs left out of the
# slow shift model, and the fast shift model at TT's voltage without VSS
HANDOFF_BAD := $(HANDOFF_DIR)-bad

handoff-check-fails: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	for file in $(HANDOFF_DIR)/*; do ln -s $$file $(HANDOFF_BAD)/; done
	rm $(addprefix $(HANDOFF_BAD)/,iotlb.lef iotlb_ss.lib iotlb_tt.lib iotlb_ff.lib iotlb_pins.txt \
	    iotlb_shift_ss.lib iotlb_shift_tt.lib iotlb_shift_ff.lib)
	sed -e 's/^\( *PIN \)req0_valid$$/\1req0_valid_renamed/' -e 's/^\( *END \)req0_valid$$/\1req0_valid_renamed/' \
	    -e '/^    LAYER M3 ;/,/^    LAYER M4 ;/{/RECT/d}' $(HANDOFF_DIR)/iotlb.lef > $(HANDOFF_BAD)/iotlb.lef
	sed -e 's/pin("req0_valid")/pin("req0_valid_renamed")/' $(HANDOFF_DIR)/iotlb_ss.lib > $(HANDOFF_BAD)/iotlb_ss.lib
	touch $(HANDOFF_BAD)/iotlb_tt.lib
	sed -e 's/^fill_data\[3\] /fill_data[X] /' -e 's/^fill_data\[4\] /fill_data[3] /' -e 's/^fill_data\[X\] /fill_data[4] /' \
	    $(HANDOFF_DIR)/iotlb_pins.txt > $(HANDOFF_BAD)/iotlb_pins.txt
	sed -e '/pg_pin("VDD")/,/}/c\    pin("VDD") {\n      direction : input;\n      capacitance : 0.0000;\n    }' \
	    $(HANDOFF_DIR)/iotlb_ff.lib > $(HANDOFF_BAD)/iotlb_ff.lib
	awk '/^ *pin\("scan_(in|out)\[3\]"\)/ {port = 1} \
	     port && /^ *timing\(\)/ {skip = 1; depth = 0} \
	     skip {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next} \
	     port && /^    \}/ {port = 0} {print}' $(HANDOFF_DIR)/iotlb_shift_ss.lib > $(HANDOFF_BAD)/iotlb_shift_ss.lib
	sed -e 's/voltage_map (VDD, [0-9.]*)/voltage_map (VDD, 0.7)/' -e '/voltage_map (VSS,/d' \
	    $(HANDOFF_DIR)/iotlb_shift_ff.lib > $(HANDOFF_BAD)/iotlb_shift_ff.lib
	if $(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_BAD) HANDOFF_VIEW=check $(HANDOFF_OPENROAD) flow/handoff.tcl \
	    > $(HANDOFF_OUT)/handoff_check_fails.log 2>&1; then \
	    echo "the hand-off check passed damaged views"; exit 1; fi
	grep "iotlb.lef has no pin req0_valid$$" $(HANDOFF_BAD)_check.rpt
	grep "iotlb.lef has pin req0_valid_renamed, which is no port" $(HANDOFF_BAD)_check.rpt
	grep "iotlb_ss.lib has no pin req0_valid$$" $(HANDOFF_BAD)_check.rpt
	grep "iotlb.lef leaves M3 open" $(HANDOFF_BAD)_check.rpt
	grep "iotlb_tt.lib is empty" $(HANDOFF_BAD)_check.rpt
	grep "iotlb_pins.txt has fill_data\[4\] out of walker order" $(HANDOFF_BAD)_check.rpt
	grep "iotlb_ff.lib gives VDD as a signal pin (input)" $(HANDOFF_BAD)_check.rpt
	grep "iotlb_ff.lib has no pg_pin VDD of type primary_power" $(HANDOFF_BAD)_check.rpt
	grep "iotlb_ff.lib has VDD as a signal pin" $(HANDOFF_BAD)_check.rpt
	grep "iotlb_shift_tt.lib is missing" $(HANDOFF_BAD)_check.rpt
	grep "iotlb_shift_ss.lib has no setup arc from core_clk to scan_in\[3\]" $(HANDOFF_BAD)_check.rpt
	grep "iotlb_shift_ss.lib has no hold arc from core_clk to scan_in\[3\]" $(HANDOFF_BAD)_check.rpt
	grep "iotlb_shift_ss.lib has no clock-to-output arc from core_clk to scan_out\[3\]" $(HANDOFF_BAD)_check.rpt
	grep "iotlb_shift_ss.lib: shift mode, .*scan arcs of 15 of 16 chains" $(HANDOFF_BAD)_check.rpt
	grep "iotlb_shift_ff.lib maps VDD to 0.7 V, the kit's ff Liberty to 0.77 V" $(HANDOFF_BAD)_check.rpt
	grep "iotlb_shift_ff.lib has no voltage_map for VSS at the library level" $(HANDOFF_BAD)_check.rpt

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

# Ports and pins, timing arcs, scan chains and cells of the views in NEW
# against those in OLD, written beside NEW. An arc counts as moved when one of
# its values moves by more than CHANGE_THRESHOLD ps.
CHANGE_THRESHOLD ?= 5

change-list:
	@test -n "$(OLD)" -a -n "$(NEW)" || { echo "change-list needs OLD=<folder> NEW=<folder>"; exit 1; }
	python3 scripts/change_list.py --threshold $(CHANGE_THRESHOLD) $(OLD) $(NEW) $(abspath $(NEW))_change_list.rpt

# The change list must fail on a copy of the views whose slow model is cut short
change-list-fails: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_DIR)-cut
	mkdir -p $(HANDOFF_DIR)-cut
	for file in $(HANDOFF_DIR)/*; do ln -s $$file $(HANDOFF_DIR)-cut/; done
	rm $(HANDOFF_DIR)-cut/iotlb_ss.lib
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/iotlb_ss.lib) / 2 )) $(HANDOFF_DIR)/iotlb_ss.lib > $(HANDOFF_DIR)-cut/iotlb_ss.lib
	if python3 scripts/change_list.py $(HANDOFF_DIR) $(HANDOFF_DIR)-cut > $(HANDOFF_OUT)/change_list_fails.log 2>&1; then \
	    echo "the change list read a model cut short"; exit 1; fi
	grep "CHANGE LIST FAILED: .*iotlb_ss.lib: the Liberty text ends inside a group" $(HANDOFF_OUT)/change_list_fails.log
