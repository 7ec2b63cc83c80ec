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
	$(MAKE) -C $(START_SRC) --no-print-directory -j 3 place cts route eco views

# The patch. The scan chains are those of the start, since the patch takes
# no register in or out (patch.tcl stops otherwise).
ECO_DIR := build/eco
ECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
ECO_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO_LIBERTY := $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz)
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_ROUNDS := 3
export ECO_DIR

.PHONY: eco-patch

$(ECO_STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAMPS)/diff.sum: flow/eco/cone_diff.py $(START_PNR)/final.v $(SYNTH_NETLIST)
$(ECO_STAMPS)/patch.sum: flow/eco/patch.tcl $(SETUP) $(ECO_DIR)/patch.tcl $(START_PNR)/final.odb
$(ECO_STAMPS)/route.sum: flow/eco/hold_wires.py flow/eco/route.tcl $(SETUP) $(ECO_DIR)/1_patch.def
$(ECO_STAMPS)/finish.sum: flow/eco/finish.tcl $(SETUP) $(TIMING) $(SDC_FILES) $(ECO_DIR)/2_route.def

# Changed sinks and their cones, from the start's netlist and the new one
$(ECO_DIR)/patch.tcl: $(ECO_STAMPS)/diff.sum
	rm -f $@
	python3 flow/eco/cone_diff.py --start $(START_PNR)/final.v --new $(SYNTH_NETLIST) \
	  --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --ignore-port 'scan_out*' \
	  --out $(ECO_DIR)/patch.json --tcl $@.new > $(ECO_DIR)/diff.txt
	mv $@.new $@
	head -n 1 $(ECO_DIR)/diff.txt

$(ECO_DIR)/1_patch.def: $(ECO_STAMPS)/patch.sum
	rm -f $@
	ECO_START_DB=$(START_PNR)/final.odb $(PNR) flow/eco/patch.tcl < /dev/null > $(ECO_DIR)/1_patch.log 2>&1 \
	  && test -s $@ || (tail -30 $(ECO_DIR)/1_patch.log; exit 1)
	cat $(ECO_DIR)/patch_summary.txt

# Routing of the changed nets with all other wiring held. A net that the
# router can only clear by moving a held wire is released and routed too.
$(ECO_DIR)/2_route.def: $(ECO_STAMPS)/route.sum
	rm -f $@
	cp $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/route_nets.txt
	: > $(ECO_DIR)/released_nets.txt
	for round in $$(seq $(ECO_ROUNDS)); do \
	  python3 flow/eco/hold_wires.py hold --def $(ECO_DIR)/1_patch.def --nets $(ECO_DIR)/route_nets.txt \
	    --lef $(ECO_TECH_LEF) --out $(ECO_DIR)/scratch.def || exit 1; \
	  $(PNR) flow/eco/route.tcl < /dev/null > $(ECO_DIR)/2_route_$$round.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/2_route_$$round.log; exit 1; }; \
	  grep 'router call' $(ECO_DIR)/2_route_$$round.log; \
	  python3 flow/eco/hold_wires.py release --drc $(ECO_DIR)/route_drc.rpt --nets $(ECO_DIR)/route_nets.txt \
	    --released $(ECO_DIR)/released_nets.txt --def $(ECO_DIR)/1_patch.def; status=$$?; \
	  if [ $$status -eq 0 ]; then break; elif [ $$status -ne 3 ]; then exit 1; fi; \
	done
	python3 flow/eco/hold_wires.py splice --def $(ECO_DIR)/1_patch.def --routed $(ECO_DIR)/scratch_routed.def \
	  --nets $(ECO_DIR)/route_nets.txt --out $@

$(ECO_DIR)/final.def: $(ECO_STAMPS)/finish.sum
	rm -f $@
	$(PNR) flow/eco/finish.tcl < /dev/null > $(ECO_DIR)/3_finish.log 2>&1 \
	  && test -s $@ || (tail -30 $(ECO_DIR)/3_finish.log; exit 1)
	cat $(ECO_DIR)/reports/eco_timing.rpt | head -12
	cp $(START_PNR)/reports/scan_chains.rpt $(ECO_DIR)/reports/scan_chains.rpt
	python3 flow/eco/frozen_table.py --start $(START_PNR)/final.def --swept $(ECO_DIR)/swept_cells.txt \
	  --sinks $(ECO_DIR)/moved_sinks.txt --out $(ECO_DIR)/wdd_eco.toml
	diff $(ECO_DIR)/wdd_eco.toml flow/eco/frozen-1.2.toml \
	  || { rm -f $@; echo "flow/eco/frozen-1.2.toml differs from the ECO's records"; exit 1; }

eco-patch: $(ECO_DIR)/final.def

# GDS, picture and hand-off views of the patched block, by the main flow's
# scripts on the ECO's folder
ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEW_MODELS := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(ECO_VIEWS)/wdd_$(mode)_$(corner).lib))
ECO_LOGS := $(ECO_DIR)/logs

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.def ;

$(ECO_STAMPS)/gds.sum: flow/gds.py $(ECO_DIR)/final.def
$(ECO_STAMPS)/image.sum: flow/image.tcl $(SETUP) $(ECO_DIR)/final.def
$(ECO_STAMPS)/views.sum: flow/views.tcl $(SETUP) $(wildcard constraints/*.sdc) $(ECO_DIR)/final.odb

$(ECO_DIR)/final.gds: $(ECO_STAMPS)/gds.sum
	@mkdir -p $(ECO_LOGS)
	rm -f $@
	GDS_DEF=$(ECO_DIR)/final.def GDS_OUT=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(KLAYOUT) -zz -r flow/gds.py < /dev/null > $(ECO_LOGS)/gds.log 2>&1 \
	  && test -s $@ || (tail -30 $(ECO_LOGS)/gds.log; exit 1)

$(ECO_DIR)/final.png: $(ECO_STAMPS)/image.sum
	@mkdir -p $(ECO_LOGS)
	rm -f $@
	QT_QPA_PLATFORM=offscreen PNR_DIR=$(ECO_DIR) IMAGE_STAGE=final IMAGE_FILE=$@ IMAGE_WIDTH=800 \
	  $(or $(OPENROAD),openroad -exit) flow/image.tcl < /dev/null > $(ECO_LOGS)/image.log 2>&1 \
	  && test -s $@ || (tail -30 $(ECO_LOGS)/image.log; exit 1)

$(ECO_VIEWS)/wdd.lef: $(ECO_STAMPS)/views.sum
	@mkdir -p $(ECO_LOGS)
	rm -f $@
	PNR_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS) VIEW=abstract $(PNR) flow/views.tcl < /dev/null \
	  > $(ECO_LOGS)/views_abstract.log 2>&1 && test -s $@ || (tail -30 $(ECO_LOGS)/views_abstract.log; exit 1)

$(ECO_VIEWS)/wdd_%.lib: $(ECO_STAMPS)/views.sum
	@mkdir -p $(ECO_LOGS)
	rm -f $@
	PNR_DIR=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS) VIEW=model VIEW_MODE=$(word 1,$(subst _, ,$*)) \
	  VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(PNR) flow/views.tcl < /dev/null > $(ECO_LOGS)/views_$*.log 2>&1 \
	  && test -s $@ || (tail -30 $(ECO_LOGS)/views_$*.log; exit 1)

# Wiring that moved against the start: only nets that the ECO routed, and
# no clock net
$(ECO_DIR)/reports/wire_diff.txt: flow/eco/wire_diff.py $(ECO_DIR)/final.def
	python3 flow/eco/wire_diff.py --start $(START_PNR)/final.def --final $(ECO_DIR)/final.def \
	  --changed $(ECO_DIR)/changed_nets.txt --released $(ECO_DIR)/released_nets.txt --out $@.new
	mv $@.new $@

# The abstract that the top level reads stays release 1.1's
$(ECO_DIR)/reports/lef_compare.txt: flow/eco/lef_compare.py $(ECO_VIEWS)/wdd.lef
	python3 flow/eco/lef_compare.py $(START_SRC)/build/views/wdd.lef $(ECO_VIEWS)/wdd.lef > $@.new \
	  || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

.PHONY: functional-eco
functional-eco: $(ECO_DIR)/final.def $(ECO_DIR)/reports/wire_diff.txt $(ECO_DIR)/reports/lef_compare.txt $(ECO_DIR)/final.gds $(ECO_DIR)/final.png $(ECO_VIEWS)/wdd.lef $(ECO_VIEW_MODELS)

# Clock trees before and after the patch: each domain's insertion delay and
# skew, and the spread between the core and register trees, by the
# project's clock check on each layout with its own extraction
.PHONY: eco-clocks
eco-clocks:
	$(MAKE) --no-print-directory check-clock LAYOUT_DIR=$(START_PNR) CHECK_SPEF=$(START_PNR)/final.spef \
	  CHECK_RUN_DIR=$(ECO_DIR)/clocks/before
	$(MAKE) --no-print-directory check-clock LAYOUT_DIR=$(ECO_DIR) CHECK_SPEF=$(ECO_DIR)/final.spef \
	  CHECK_RUN_DIR=$(ECO_DIR)/clocks/after

# The rebuilt start against release 1.1's recorded figures, by sign-off's own
# placement, routing and slack checks on the start's layout
START_SIGNOFF := build/signoff/start
START_CHECK_JOBS ?= 4
.PHONY: start-check start-check-negative
start-check:
	$(SIGNOFF) run $(CONFIG) -D layout=$(START_PNR) --only placement,routing,power,ir,slack,clocks \
	  -j $(START_CHECK_JOBS) --out $(START_SIGNOFF) > build/start-signoff.log 2>&1; tail -n 3 build/start-signoff.log
	python3 flow/eco/start_check.py compare --report $(START_SIGNOFF)/report.json \
	  --expected flow/eco/release-1.1.csv --out $(START_DIR)/equal.txt

# The comparison must fail on a start whose figures are not release 1.1's
start-check-negative:
	mkdir -p $(START_DIR)/negative
	sed 's/^wire_length_um,.*/wire_length_um,552000/' flow/eco/release-1.1.csv > $(START_DIR)/negative/expected.csv
	! python3 flow/eco/start_check.py compare --report $(START_SIGNOFF)/report.json \
	  --expected $(START_DIR)/negative/expected.csv --out $(START_DIR)/negative/equal.txt
	grep -q "^wire_length_um .*FAIL" $(START_DIR)/negative/equal.txt
	@echo "the start comparison failed on figures that are not release 1.1's"
