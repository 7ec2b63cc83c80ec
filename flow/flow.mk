# Layout stages from the floorplan to the hand-off views. PNR and OPENROAD come from the tools include.

PNR_DIR ?= build/pnr$(GRADE_SUFFIX)
NETLIST ?= build/synth$(GRADE_SUFFIX)/wdd.v
FLOW_SDC ?= constraints/wdd_flow.sdc
PNR_THREADS ?= 8
# First stages of the synchronizers that take SLVT cells, chosen by the MTBF
# check of the grade's earlier release (scripts/swap_select.py)
SYNC_VT_LIST ?= eco/vt_swap-$(if $(filter hs,$(GRADE)),2.1,1.4).csv
export PNR_DIR NETLIST FLOW_SDC PNR_THREADS FLOW_HOME SYNC_VT_LIST

# The flow SDC sources the shared clock and interface files beside it
SDC_FILES := $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))wdd_clocks.sdc $(dir $(FLOW_SDC))wdd_interfaces.sdc)

VIEWS_DIR ?= build/views$(GRADE_SUFFIX)
VIEW_MODELS := $(foreach mode,func shift capture,$(foreach corner,slow fast,$(VIEWS_DIR)/wdd_$(mode)_$(corner).lib))
export VIEWS_DIR

STAMPS := $(PNR_DIR)/stamps
LOGS := $(PNR_DIR)/logs
SETUP := flow/setup.tcl
TIMING := flow/timing.tcl

.PHONY: floorplan pdn scan place place_report place_image cts route gds eco views layout FORCE

floorplan: $(PNR_DIR)/1_1_floorplan.def
pdn: $(PNR_DIR)/1_2_pdn.def
scan: $(PNR_DIR)/1_3_scan.def
place: $(PNR_DIR)/2_place.def $(PNR_DIR)/reports/place_summary.rpt $(PNR_DIR)/place.png $(PNR_DIR)/place_units.png
place_report: $(PNR_DIR)/reports/place_summary.rpt
place_image: $(PNR_DIR)/place.png $(PNR_DIR)/place_units.png
cts: $(PNR_DIR)/3_cts.def
route: $(PNR_DIR)/4_route.def
eco: $(PNR_DIR)/5_eco.def
gds: $(PNR_DIR)/final.gds $(PNR_DIR)/final.png $(PNR_DIR)/spares.png
views: $(VIEWS_DIR)/wdd.lef $(VIEW_MODELS)
layout: place cts route eco gds views

# Content stamps
#
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so that a stage reruns on new content and not on new dates.
# The database of the stage before is the input, since its DEF leaves out
# some of what the database holds, such as dont-touch marks.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.sum: flow/floorplan.tcl $(SETUP) $(NETLIST) $(SDC_FILES)
$(STAMPS)/pdn.sum: flow/pdn.tcl $(SETUP) $(PNR_DIR)/1_1_floorplan.odb
$(STAMPS)/scan.sum: flow/scan_replace.tcl $(SETUP) $(SYNC_VT_LIST) $(PNR_DIR)/1_2_pdn.odb
$(STAMPS)/gplace.sum: flow/place.tcl $(SETUP) $(SDC_FILES) $(PNR_DIR)/1_3_scan.odb
$(STAMPS)/stitch.sum: flow/scan_stitch.tcl flow/spares.tcl $(SETUP) $(SDC_FILES) $(PNR_DIR)/2_1_gplace.odb
$(STAMPS)/place_report.sum: flow/place_report.tcl $(SETUP) $(SDC_FILES) $(PNR_DIR)/2_place.odb
$(STAMPS)/cts.sum: flow/cts.tcl $(SETUP) $(TIMING) $(SDC_FILES) $(PNR_DIR)/2_place.odb
$(STAMPS)/route.sum: flow/route.tcl $(SETUP) $(TIMING) $(SDC_FILES) $(PNR_DIR)/3_cts.odb
$(STAMPS)/eco.sum: flow/eco.tcl $(SETUP) $(TIMING) $(SDC_FILES) $(PNR_DIR)/4_route.odb
$(STAMPS)/gds.sum: flow/gds.py $(PNR_DIR)/final.def
$(STAMPS)/final_image.sum: flow/image.tcl $(SETUP) $(PNR_DIR)/final.def
$(STAMPS)/spares_image.sum: flow/image_spares.tcl $(SETUP) $(PNR_DIR)/final.def
$(STAMPS)/views.sum: flow/views.tcl $(SETUP) $(wildcard constraints/*.sdc) $(PNR_DIR)/final.odb
$(STAMPS)/place_image.sum: flow/image.tcl $(SETUP) $(PNR_DIR)/2_place.def
$(STAMPS)/place_units_image.sum: flow/image_units.tcl $(SETUP) $(PNR_DIR)/2_place.def

# A stage writes its database first and its DEF last
$(PNR_DIR)/%.odb: $(PNR_DIR)/%.def ;

# Stages
#
# A stage writes its target last, and the target is removed before the run,
# so that a script error fails the stage even where the tool exits with 0.
define run_stage
	@mkdir -p $(LOGS)
	$(if $(PNR),,$(error PNR is not set: include the tools make file))
	rm -f $@
	$(PNR) $(1) < /dev/null > $(LOGS)/$(2).log 2>&1 && test -s $@ \
	  || (tail -30 $(LOGS)/$(2).log; exit 1)
endef

$(PNR_DIR)/1_1_floorplan.def: $(STAMPS)/floorplan.sum
	$(call run_stage,flow/floorplan.tcl,1_1_floorplan)

$(PNR_DIR)/1_2_pdn.def: $(STAMPS)/pdn.sum
	$(call run_stage,flow/pdn.tcl,1_2_pdn)

$(PNR_DIR)/1_3_scan.def: $(STAMPS)/scan.sum
	$(call run_stage,flow/scan_replace.tcl,1_3_scan)

$(PNR_DIR)/2_1_gplace.def: $(STAMPS)/gplace.sum
	$(call run_stage,flow/place.tcl,2_1_gplace)

$(PNR_DIR)/2_place.def: $(STAMPS)/stitch.sum
	$(call run_stage,flow/scan_stitch.tcl,2_2_stitch)

$(PNR_DIR)/reports/place_summary.rpt: $(STAMPS)/place_report.sum
	$(call run_stage,flow/place_report.tcl,2_3_report)

$(PNR_DIR)/3_cts.def: $(STAMPS)/cts.sum
	$(call run_stage,flow/cts.tcl,3_cts)

$(PNR_DIR)/4_route.def: $(STAMPS)/route.sum
	$(call run_stage,flow/route.tcl,4_route)

# The ECO stage always runs after routing and rewrites the final files,
# whether it found anything to repair or not. Sign-off reads final.def.
$(PNR_DIR)/5_eco.def: $(STAMPS)/eco.sum
	$(call run_stage,flow/eco.tcl,5_eco)

$(PNR_DIR)/final.def $(PNR_DIR)/final.odb: $(PNR_DIR)/5_eco.def ;

# The GDS is merged by KLayout from the routed DEF and the kit's cell GDS
KLAYOUT ?= klayout
$(PNR_DIR)/final.gds: $(STAMPS)/gds.sum
	@mkdir -p $(LOGS)
	rm -f $@
	GDS_DEF=$(PNR_DIR)/final.def GDS_OUT=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(KLAYOUT) -zz -r flow/gds.py < /dev/null > $(LOGS)/6_gds.log 2>&1 \
	  && test -s $@ || (tail -30 $(LOGS)/6_gds.log; exit 1)

$(PNR_DIR)/final.png: $(STAMPS)/final_image.sum
	@mkdir -p $(LOGS)
	rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final IMAGE_FILE=$@ IMAGE_WIDTH=800 \
	  $(or $(OPENROAD),openroad -exit) flow/image.tcl < /dev/null > $(LOGS)/6_image.log 2>&1 \
	  && test -s $@ || (tail -30 $(LOGS)/6_image.log; exit 1)

# The spare cells over the routed block, drawn in the GUI because
# highlights exist only there
$(PNR_DIR)/spares.png: $(STAMPS)/spares_image.sum
	@mkdir -p $(LOGS)
	rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$@ \
	  $(or $(OPENROAD),openroad -exit) -gui flow/image_spares.tcl < /dev/null > $(LOGS)/6_image_spares.log 2>&1 \
	  && test -s $@ || (tail -30 $(LOGS)/6_image_spares.log; exit 1)

# Views: the abstract with netlist, SDC and SPEF in one session, and each
# timing model in a session of its own
$(VIEWS_DIR)/wdd.lef: $(STAMPS)/views.sum
	@mkdir -p $(LOGS)
	rm -f $@
	VIEW=abstract $(PNR) flow/views.tcl < /dev/null > $(LOGS)/7_views_abstract.log 2>&1 \
	  && test -s $@ || (tail -30 $(LOGS)/7_views_abstract.log; exit 1)

$(VIEWS_DIR)/wdd_%.lib: $(STAMPS)/views.sum
	@mkdir -p $(LOGS)
	rm -f $@
	VIEW=model VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR) flow/views.tcl < /dev/null > $(LOGS)/7_views_$*.log 2>&1 \
	  && test -s $@ || (tail -30 $(LOGS)/7_views_$*.log; exit 1)

# The picture is drawn by openroad, which reads the DEF
$(PNR_DIR)/place.png: $(STAMPS)/place_image.sum
	@mkdir -p $(LOGS)
	rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=2_place IMAGE_FILE=$@ \
	  $(or $(OPENROAD),openroad -exit) flow/image.tcl < /dev/null > $(LOGS)/2_4_image.log 2>&1 \
	  && test -s $@ || (tail -30 $(LOGS)/2_4_image.log; exit 1)

# The placement with the units' cells coloured, drawn in the GUI because
# highlights exist only there
$(PNR_DIR)/place_units.png: $(STAMPS)/place_units_image.sum
	@mkdir -p $(LOGS)
	rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$@ \
	  $(or $(OPENROAD),openroad -exit) -gui flow/image_units.tcl < /dev/null > $(LOGS)/2_5_image_units.log 2>&1 \
	  && test -s $@ || (tail -30 $(LOGS)/2_5_image_units.log; exit 1)
