# ----------------------------------------------------------------------------
# start.mk   the routed base database of release 1.0, rebuilt from its commit
# ----------------------------------------------------------------------------

# Release 1.1 only. The Makefile no longer reads this file; the 1.1 base
# revision is built by it and func_eco.mk at commit d681989 of this
# repository, where both stood in mk/.

# Release 1.1 changes the layout of release 1.0 by a functional ECO, so its
# start is the routed base database of 1.0, built by the make and the flow of
# 1.0's own commit from that commit's sources. The tree is taken from the
# repository's history; without that history the build stops.
START_COMMIT := c830e171647f76e3a01b289bdc68322c96372f47
START_DIR    := $(CURDIR)/build/start
START_SRC    := $(START_DIR)/src
START_OUT    := $(START_DIR)/build/flow
START_DB     := $(START_OUT)/final/iotlb.odb

.PHONY: start start-tree start-signoff

# The tree is unpacked again only when the commit changes
$(START_SRC)/.commit:
	@git cat-file -e $(START_COMMIT)^{commit} 2>/dev/null || \
	    { echo "start: commit $(START_COMMIT) of release 1.0 is not in this repository's history"; exit 1; }
	rm -rf $(START_SRC)
	mkdir -p $(START_SRC) $(START_DIR)/build
	git archive $(START_COMMIT) | tar -x -C $(START_SRC)
	ln -sfn ../build $(START_SRC)/build
	echo $(START_COMMIT) > $@

start-tree: $(START_SRC)/.commit

# 1.0's make runs with none of this make's variables, so that it builds in
# its own folder with its own defaults. A dry run stays one.
START_MAKE = env -u FLOW_OUT -u FLOW_RTL -u FLOW_SDC -u BACKEND_THREADS -u MAKEFLAGS -u MFLAGS \
    -u MAKELEVEL -u MAKEOVERRIDES $(MAKE) -C $(START_SRC) $(if $(findstring n,$(firstword -$(MAKEFLAGS))),-n)

# The 1.0 base through finish and its sign-off links, by 1.0's own make
start: start-tree
	$(START_MAKE) signoff-views

$(START_DB): start

# Once, outside the release run: the start's sign-off figures against 1.0's
# record (release record, section 2)
START_SIGNOFF_THREADS ?= 4

start-signoff: start
	$(START_MAKE) signoff-base BACKEND_THREADS=$(START_SIGNOFF_THREADS)
