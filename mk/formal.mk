# ----------------------------------------------------------------------------
# formal.mk   proofs about control mutant 100 and their failing cases
# ----------------------------------------------------------------------------

FORMAL_OUT := $(CURDIR)/build/formal
FORMAL_SRC := $(FORMAL_OUT)/src

.PHONY: mutant-proof mutant-proof-fails

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# The mutated miss queue is renamed, so that both copies sit in one design
$(FORMAL_SRC)/miss_queue_%.sv: rtl/miss_queue.sv formal/mutant_%.patch
	mkdir -p $(FORMAL_SRC)
	cp rtl/miss_queue.sv $@.tmp
	patch -s --no-backup-if-mismatch $@.tmp formal/mutant_$*.patch
	sed -i 's/^module miss_queue (/module miss_queue_mutant (/' $@.tmp
	grep -q '^module miss_queue_mutant (' $@.tmp
	mv $@.tmp $@

$(FORMAL_SRC)/fill_unit_any_walk.sv: rtl/fill_unit.sv formal/fill_any_walk.patch
	mkdir -p $(FORMAL_SRC)
	cp rtl/fill_unit.sv $@.tmp
	patch -s --no-backup-if-mismatch $@.tmp formal/fill_any_walk.patch
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# $(1) sby file, $(2) task, $(3) required status and $(4) its exit code.
# Both must match, so an error, a time-out or an undecided proof fails.
define sby_outcome
	@cd formal && /usr/bin/time -f "elapsed %e s" sby -f -j 2 --prefix $(FORMAL_OUT)/$(basename $(1)) $(1) $(2) \
	  > $(FORMAL_OUT)/$(2).log 2>&1; code=$$?; \
	status=$$(cut -d' ' -f1 $(FORMAL_OUT)/$(basename $(1))_$(2)/status 2>/dev/null); \
	grep -E "summary: (engine_0|  failed)|DONE|^elapsed" $(FORMAL_OUT)/$(2).log; \
	if [ "$$status" != "$(3)" ] || [ $$code -ne $(4) ]; then \
	  echo "MISSED $(2): sby status '$$status', exit $$code, not $(3)"; exit 1; fi; \
	echo "$(2): $(3) as required"
endef

mutant-proof: $(FORMAL_SRC)/miss_queue_100.sv
	mkdir -p $(FORMAL_OUT)
	$(call sby_outcome,walk_facts.sby,facts,PASS,0)
	$(call sby_outcome,mutant.sby,mutant100,PASS,0)

mutant-proof-fails: $(FORMAL_SRC)/miss_queue_109.sv $(FORMAL_SRC)/fill_unit_any_walk.sv
	mkdir -p $(FORMAL_OUT)
	$(call sby_outcome,walk_facts.sby,any_walk_fill,FAIL,2)
	$(call sby_outcome,mutant.sby,mutant109,FAIL,2)
