# Threshold-swap ECO on a grade's taped-out layout (releases 1.4 and 2.1).
# It runs at commit 8a0e3d9, whose Makefile includes this file; the head's
# does not.
#
# The start is the main flow's final layout of the head's RTL, which the
# release build checks against the grade's older record. The swap list names
# each cell and its new threshold variant. The swapped block gets its own
# layout and view folders, sign-off configuration and taped-out record, so
# the grade's older release stays buildable beside it.

# The swap's names and folders are set in the Makefile, beside the grade's.
SWAP_STAMPS := $(SWAP_DIR)/stamps
SWAP_START := $(PNR_DIR)

.PHONY: swap swap-start-check swap-image

$(SWAP_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The scan chains are the start's, since no flop is added, moved or restitched
$(SWAP_STAMPS)/swap.sum: flow/vt_swap.tcl $(SETUP) $(TIMING) $(SDC_FILES) $(SWAP_LIST) $(SWAP_START)/final.odb \
  $(SWAP_START)/reports/scan_chains.rpt

# The chain report comes with the start's stitched and clock-tree stages
$(SWAP_START)/reports/scan_chains.rpt: $(SWAP_START)/final.def ;

$(SWAP_DIR)/final.def: $(SWAP_STAMPS)/swap.sum
	@mkdir -p $(SWAP_DIR)/logs
	rm -f $@
	PNR_DIR=$(SWAP_DIR) VTSWAP_START=$(SWAP_START) VTSWAP_LIST=$(SWAP_LIST) \
	  $(PNR) flow/vt_swap.tcl < /dev/null > $(SWAP_DIR)/logs/5_swap.log 2>&1 \
	  && test -s $@ || (tail -30 $(SWAP_DIR)/logs/5_swap.log; exit 1)
	cp $(SWAP_START)/reports/scan_chains.rpt $(SWAP_DIR)/reports/scan_chains.rpt

# GDS, pictures and views by the main flow's own rules, in the swap's
# folders; -o keeps make from rebuilding the routed stages there
swap: $(SWAP_DIR)/final.def
	$(MAKE) --no-print-directory PNR_DIR=$(SWAP_DIR) VIEWS_DIR=$(SWAP_VIEWS) \
	  -o $(SWAP_DIR)/5_eco.def -o $(SWAP_DIR)/final.def -o $(SWAP_DIR)/final.odb gds views

# The start against the release that the swap changes
swap-start-check:
	$(MAKE) --no-print-directory tapeout-check TAPEOUT_LAYOUT=$(SWAP_START) TAPEOUT_RECORD=tapeout$(GRADE_SUFFIX)

# The swapped cells over the routed block, drawn in the GUI because
# highlights exist only there; not part of the release build
swap-image: $(SWAP_DIR)/swap.png

$(SWAP_DIR)/swap.png: flow/image_swap.tcl $(SWAP_LIST) $(SWAP_DIR)/final.def
	rm -f $@
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(SWAP_DIR) VTSWAP_LIST=$(SWAP_LIST) IMAGE_FILE=$@ \
	  $(or $(OPENROAD),openroad -exit) -gui flow/image_swap.tcl < /dev/null > $(SWAP_DIR)/logs/6_image_swap.log 2>&1 \
	  && test -s $@ || (tail -30 $(SWAP_DIR)/logs/6_image_swap.log; exit 1)
