# Layout stages up to placement. PNR and OPENROAD come from the tools include.

PNR_DIR ?= build/pnr
NETLIST ?= build/synth/wdd.v
FLOW_SDC ?= constraints/wdd_flow.sdc
PNR_THREADS ?= 8
export PNR_DIR NETLIST FLOW_SDC PNR_THREADS

STAMPS := $(PNR_DIR)/stamps
LOGS := $(PNR_DIR)/logs
SETUP := flow/setup.tcl

.PHONY: floorplan pdn scan place place_report place_image FORCE

floorplan: $(PNR_DIR)/1_1_floorplan.def
pdn: $(PNR_DIR)/1_2_pdn.def
scan: $(PNR_DIR)/1_3_scan.def
place: $(PNR_DIR)/2_place.def $(PNR_DIR)/reports/place_summary.rpt $(PNR_DIR)/place.png
place_report: $(PNR_DIR)/reports/place_summary.rpt
place_image: $(PNR_DIR)/place.png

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

$(STAMPS)/floorplan.sum: flow/floorplan.tcl $(SETUP) $(NETLIST) $(FLOW_SDC)
$(STAMPS)/pdn.sum: flow/pdn.tcl $(SETUP) $(PNR_DIR)/1_1_floorplan.odb
$(STAMPS)/scan.sum: flow/scan_replace.tcl $(SETUP) $(PNR_DIR)/1_2_pdn.odb
$(STAMPS)/gplace.sum: flow/place.tcl $(SETUP) $(FLOW_SDC) $(PNR_DIR)/1_3_scan.odb
$(STAMPS)/stitch.sum: flow/scan_stitch.tcl $(SETUP) $(FLOW_SDC) $(PNR_DIR)/2_1_gplace.odb
$(STAMPS)/place_report.sum: flow/place_report.tcl $(SETUP) $(FLOW_SDC) $(PNR_DIR)/2_place.odb
$(STAMPS)/place_image.sum: flow/image.tcl $(SETUP) $(PNR_DIR)/2_place.def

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

# The picture is drawn by openroad, which reads the DEF
$(PNR_DIR)/place.png: $(STAMPS)/place_image.sum
	@mkdir -p $(LOGS)
	rm -f $@
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=2_place IMAGE_FILE=$@ \
	  $(or $(OPENROAD),openroad -exit) flow/image.tcl < /dev/null > $(LOGS)/2_4_image.log 2>&1 \
	  && test -s $@ || (tail -30 $(LOGS)/2_4_image.log; exit 1)
