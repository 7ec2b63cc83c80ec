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

# The patch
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

eco-patch: $(ECO_DIR)/final.def
