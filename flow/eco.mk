# Release 1.2's functional ECO on release 1.1's routed layout
#
# The start is release 1.1's final database, rebuilt by the unchanged flow
# from this checkout alone: the committed files are copied to a tree of
# their own, the RTL change of release 1.2 is reversed there from its
# committed patch, and the tree's own make file builds it. Its stages rerun
# only when their inputs' content changes, as in the main flow.

START_DIR := build/start
START_SRC := $(START_DIR)/src
START_PNR := $(START_SRC)/build/pnr
START_SYNTH := $(START_SRC)/build/synth/wdd.v
ECO_RTL_PATCH := flow/eco/hash_select_reset.patch

.PHONY: start

start:
	mkdir -p $(START_SRC)/build
	rsync -a --checksum --delete --exclude=/build --exclude=/.git ./ $(START_SRC)/
	patch -R -p1 -s -d $(START_SRC) < $(ECO_RTL_PATCH)
	$(MAKE) -C $(START_SRC) --no-print-directory synth
	$(MAKE) -C $(START_SRC) --no-print-directory -j 3 place cts route eco
