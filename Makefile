# Longyan-WDD build. Tool names and their options live in tools/tools.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8

# Speed grade: standard (release 1.5) or hs (release 2.2). A grade builds in
# folders of its own and signs off with its own configuration, and the
# constraints take their periods from WDD_GRADE.
GRADE ?= standard
ifeq ($(GRADE),standard)
GRADE_SUFFIX :=
CONFIG_NAME := wdd
GRADE_PERIODS_NS := 1.0 1.25 2.0
else ifeq ($(GRADE),hs)
GRADE_SUFFIX := -hs
CONFIG_NAME := wdd_hs
GRADE_PERIODS_NS := 0.8 1.0 1.6
else
$(error GRADE is standard or hs, not '$(GRADE)')
endif
GRADE_CORE_NS := $(word 1,$(GRADE_PERIODS_NS))

# Releases 1.5 and 2.2 are the main flow's layouts of the head's RTL, with
# the synchronizers' SLVT first stages placed from the start.
MAIN_RELEASE := $(if $(filter standard,$(GRADE)),1.5,2.2)

# Releases 1.4 and 2.1 were a threshold-swap ECO on the taped-out layouts of
# releases 1.3 and 2.0 (flow/vt_swap.mk). It needs those releases' RTL and
# records, and runs at commit 8a0e3d9 with ECO=swap.
ifneq ($(ECO),)
$(error ECO=$(ECO): the threshold-swap ECO of releases 1.4 and 2.1 runs at commit 8a0e3d9)
endif
LAYOUT_TARGETS := layout
SIGNOFF_VARS :=
export WDD_GRADE := $(GRADE)

-include tools/tools.mk
-include tb/bench.mk
-include tests/occ/window.mk
-include tests/directed/directed.mk
-include tests/directed/reset.mk
-include tests/extra/function.mk
-include tests/extra/control.mk
-include flow/flow.mk
-include flow/eco.mk
-include flow/meco.mk
-include flow/record.mk
-include model/murphi/model.mk
-include scripts/checks.mk
-include scripts/hold_cells.mk
-include scripts/powerup.mk
-include flow/handoff.mk
-include scripts/model_check.mk
-include scripts/mtbf.mk
-include char/char.mk

SIGNOFF ?= signoff
CONFIG := signoff/$(CONFIG_NAME).toml

.PHONY: help ci signoff release signoff-function early check-floorplan check-floorplan-negative model-test spare-test equiv-place

help:
	@echo "targets: bench synth equiv floorplan place ci signoff model model-test"

# reference model self-test
model-test:
	python3 -m unittest model.model_test

# the spare check on small generated layouts, good and faulty
spare-test:
	python3 -m unittest discover -s tests/spares

# Cores for the two partial sign-off runs, all of the machine's unless set
PARTIAL_JOBS ?=
PARTIAL_CORES = $(if $(PARTIAL_JOBS),-j $(PARTIAL_JOBS))

# sign-off of the sources alone
signoff-function:
	$(SIGNOFF) run $(CONFIG) $(PARTIAL_CORES) --only lock,design,bench,mutants --out build/signoff/function$(GRADE_SUFFIX)

early: place
	$(SIGNOFF) run $(CONFIG) $(PARTIAL_CORES) --early $(PNR_DIR)/2_place.def --out build/signoff/early$(GRADE_SUFFIX)

check-floorplan: place
	python3 scripts/check_floorplan.py --start $(PNR_DIR)/1_3_scan.def $(PNR_DIR)/2_place.def

# The floorplan check on a start with release 1.1's die
check-floorplan-negative: place
	mkdir -p build/checks/negative
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 203040 136080 ) ;/' $(PNR_DIR)/1_3_scan.def > build/checks/negative/old_start.def
	! python3 scripts/check_floorplan.py --start build/checks/negative/old_start.def $(PNR_DIR)/2_place.def \
	  > build/checks/negative/floorplan.txt
	grep -q "^FAIL  frozen outline, start" build/checks/negative/floorplan.txt
	@echo "the floorplan check failed on release 1.1's die"

# the placed netlist, with its scan flops, against the RTL
$(PNR_DIR)/2_place.v: $(PNR_DIR)/2_place.def
	NETLIST_STAGE=2_place NETLIST_OUT=$@ $(PNR) flow/write_netlist.tcl < /dev/null > $(PNR_DIR)/logs/write_netlist.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/logs/write_netlist.log; exit 1; }

equiv-place: $(PNR_DIR)/2_place.v
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/2_place.v

# One step after another. .ci/run takes the same steps side by side, with the
# cores shared out among them.
ci: model-test mtbf-test char-test spare-test test-capture-window test-capture-window-negative bench-hs signoff-function place equiv-place \
  early check-floorplan

# From a clean checkout: synthesis of the head's RTL and the main flow's
# layout with its spare cells, to GDS and views, then the whole sign-off run
# with the project's own checks beside it. The steps in BESIDE run one after
# another while sign-off runs, and every step's time goes to
# build/steps.tsv. Both verdicts are shown before make stops.
SIGNOFF_FLAGS ?= --record
SIGNOFF_JOBS ?= 6
BESIDE ?= checks
STEPS := build/steps.tsv
step = scripts/step.sh $(STEPS)

signoff:
	@mkdir -p build
	rm -f $(STEPS)
	$(step) synthesis $(MAKE) --no-print-directory synth
	$(step) layout bash -c 'for target in $(LAYOUT_TARGETS); do $(MAKE) --no-print-directory -j 3 $$target || exit 1; done'
	status=0; \
	( for target in $(BESIDE); do \
	    $(step) $$target $(MAKE) --no-print-directory $$target > build/$$target.log 2>&1 || failed=1; \
	  done; exit $${failed:-0} ) & beside=$$!; \
	$(step) signoff $(SIGNOFF) run $(CONFIG) $(SIGNOFF_VARS) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/$(CONFIG_NAME) || status=1; \
	wait $$beside || status=1; \
	$(step) mtbf $(MAKE) --no-print-directory mtbf-timing mtbf-check MTBF_SIGNOFF_DIR=build/signoff/$(CONFIG_NAME) > build/mtbf.log 2>&1 || status=1; \
	echo "== mtbf"; tail -n 25 build/mtbf.log; \
	for target in $(BESIDE); do echo "== $$target"; tail -n 25 build/$$target.log; done; \
	echo "== steps"; cat $(STEPS); \
	exit $$status

# The release build: sign-off with the release bars, and the hand-off set
# with its constraint and model checks beside it. Sign-off refuses --record
# in a release run, which holds the figures to the last record instead.
RUN ?= unnamed
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS="--release" \
	  BESIDE="tapeout-check checks handoff check-sdc check-model" RUN="$(RUN)"
