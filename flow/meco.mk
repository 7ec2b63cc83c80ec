# Metal-only ECO on a routed layout with spare cells
#
# The stage takes a gate-level patch written against the base's own nets,
# puts each new gate on a free spare (flow/meco/map.py), and routes only the
# nets whose pins changed with every other wire held, as the functional
# ECO does. It adds, removes, moves and resizes no cell. Before any patch
# the base is rebuilt by its own flow and compared with its taped-out
# record, and the stage stops on any difference.
#
# The rehearsal base is release 1.1's RTL (the head's with the hash-select
# patch reversed) laid out by this flow with its spare plan. It is never
# shipped.

MECO_BASE_DIR := build/meco/base
MECO_BASE_SRC := $(MECO_BASE_DIR)/src
MECO_BASE_PNR := $(MECO_BASE_SRC)/build/pnr
MECO_BASE_RECORD ?= flow/meco/base-record
MECO_THREADS ?= 4
MECO_REACH ?= 40
MECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
MECO_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: meco-base meco-base-check meco-base-record

# The base, from this checkout alone
meco-base:
	mkdir -p $(MECO_BASE_SRC)/build
	rsync -a --checksum --delete --exclude=/build --exclude=/.git ./ $(MECO_BASE_SRC)/
	patch -R -p1 -s -d $(MECO_BASE_SRC) < $(ECO_RTL_PATCH)
	$(MAKE) -C $(MECO_BASE_SRC) --no-print-directory synth THREADS=$(MECO_THREADS)
	$(MAKE) -C $(MECO_BASE_SRC) --no-print-directory -j 3 place cts route eco gds views PNR_THREADS=$(MECO_THREADS)

# The base against its taped-out record, before any patch. A rebuild that
# differs in one instance or one layer stops the stage.
MECO_BASE_DEF ?= $(MECO_BASE_PNR)/final.def
MECO_BASE_GDS ?= $(MECO_BASE_PNR)/final.gds

meco-base-check:
	mkdir -p build/meco
	$(RECORD_PYTHON) flow/tapeout_record.py compare --record $(MECO_BASE_RECORD) \
	  --def $(MECO_BASE_DEF) --gds $(MECO_BASE_GDS) > build/meco/base_check.txt; status=$$?; \
	  tail -n 3 build/meco/base_check.txt; \
	  if [ $$status -ne 0 ]; then echo "metal-only ECO stopped: the base is not the taped-out one"; exit 1; fi

# Written once from the base, and committed
meco-base-record:
	$(RECORD_PYTHON) flow/tapeout_record.py write --def $(MECO_BASE_DEF) --gds $(MECO_BASE_GDS) \
	  --out $(MECO_BASE_RECORD)

# The stage must stop on a base with one spare moved by a site
MECO_NEGATIVE := build/meco/negative
meco-base-negative:
	mkdir -p $(MECO_NEGATIVE)
	awk '$$1 == "-" && $$2 ~ /^spare_/ && !moved { for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; moved = 1; \
	  print $$2 > "$(MECO_NEGATIVE)/moved.txt"; break } } { print }' $(MECO_BASE_DEF) > $(MECO_NEGATIVE)/base.def
	! $(MAKE) --no-print-directory meco-base-check MECO_BASE_DEF=$(MECO_NEGATIVE)/base.def > $(MECO_NEGATIVE)/stage.txt 2>&1
	cat $(MECO_NEGATIVE)/stage.txt
	grep -q "^metal-only ECO stopped: the base is not the taped-out one" $(MECO_NEGATIVE)/stage.txt
	grep -q "^origin *$$(cat $(MECO_NEGATIVE)/moved.txt):" build/meco/base_check.txt
	@echo "the stage stopped on a base with $$(cat $(MECO_NEGATIVE)/moved.txt) moved by one site"

# One patch: MECO_PATCH names its file, and its run goes to its own folder
MECO_PATCH ?= flow/meco/patches/v1_fix.json
MECO_NAME := $(basename $(notdir $(MECO_PATCH)))
MECO_DIR := build/meco/$(MECO_NAME)
MECO_ROUNDS := 3
# The masks that a metal-only patch never changes: every base layer (wells,
# fins, gates, diffusion, implants, local interconnect, V0, thresholds and
# cell outlines) and the top metals
MECO_KEEP_LAYERS ?= well,fin,P_SUB,Gate,GCut,Active,Nselect,Pselect,LIG,LISD,V0,SDT,SLVT,LVT,BOUNDARY,V7,M8,V8,M9
MECO_RTL = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("rtl") or "none")' $(MECO_PATCH))
MECO_SYNTH = $(if $(filter head,$(MECO_RTL)),$(SYNTH_NETLIST),$(MECO_DIR)/src/build/synth/wdd.v)
MECO_SIGNOFF_CHECKS ?= frozen,equiv,structure,crossings,placement,routing,antenna,parasitics,corners,slack,clocks,electrical,drc,lvs

.PHONY: meco meco-map meco-route meco-synth meco-signoff meco-rehearsals

# Spares for each new gate, and the edits, once the base is rebuilt and
# found equal to its record
meco-map:
	$(MAKE) --no-print-directory meco-base
	$(MAKE) --no-print-directory meco-base-check
	rm -rf $(MECO_DIR)
	mkdir -p $(MECO_DIR)/reports
	python3 flow/meco/map.py --def $(MECO_BASE_PNR)/final.def --patch $(MECO_PATCH) \
	  --chains $(MECO_BASE_PNR)/reports/scan_chains.rpt --reach $(MECO_REACH) --out $(MECO_DIR)
	MECO_DIR=$(MECO_DIR) MECO_BASE_DB=$(MECO_BASE_PNR)/final.odb $(PNR) flow/meco/apply.tcl \
	  < /dev/null > $(MECO_DIR)/1_patch.log 2>&1 && test -s $(MECO_DIR)/1_patch.def \
	  || { tail -n 30 $(MECO_DIR)/1_patch.log; exit 1; }
	cp $(MECO_DIR)/scan_chains.rpt $(MECO_DIR)/reports/scan_chains.rpt

# Routing of the nets whose pins changed, every other wire held, as in the
# functional ECO. Nets that only gained a pin, clock leaves among them, keep
# their wiring and get a branch.
meco-route:
	rm -f $(MECO_DIR)/2_route.def
	: > $(MECO_DIR)/released_nets.txt
	for round in $$(seq $(MECO_ROUNDS)); do \
	  python3 flow/eco/hold_wires.py hold --def $(MECO_DIR)/1_patch.def --nets $(MECO_DIR)/route_nets.txt \
	    --lef $(MECO_TECH_LEF) --out $(MECO_DIR)/scratch.def || exit 1; \
	  ECO_DIR=$(MECO_DIR) $(PNR) flow/eco/route.tcl < /dev/null > $(MECO_DIR)/2_route_$$round.log 2>&1 \
	    || { tail -30 $(MECO_DIR)/2_route_$$round.log; exit 1; }; \
	  grep 'router call' $(MECO_DIR)/2_route_$$round.log; \
	  python3 flow/eco/hold_wires.py release --drc $(MECO_DIR)/route_drc.rpt --nets $(MECO_DIR)/route_nets.txt \
	    --released $(MECO_DIR)/released_nets.txt --def $(MECO_DIR)/1_patch.def; status=$$?; \
	  if [ $$status -eq 0 ]; then break; elif [ $$status -ne 3 ]; then exit 1; fi; \
	done
	python3 flow/eco/hold_wires.py splice --def $(MECO_DIR)/1_patch.def --routed $(MECO_DIR)/scratch_routed.def \
	  --nets $(MECO_DIR)/route_nets.txt --out $(MECO_DIR)/2_route.def
	ECO_DIR=$(MECO_DIR) $(PNR) flow/eco/finish.tcl < /dev/null > $(MECO_DIR)/3_finish.log 2>&1 \
	  && test -s $(MECO_DIR)/final.def || { tail -30 $(MECO_DIR)/3_finish.log; exit 1; }
	head -n 12 $(MECO_DIR)/reports/eco_timing.rpt
	GDS_DEF=$(MECO_DIR)/final.def GDS_OUT=$(MECO_DIR)/final.gds FLOW_HOME=$(FLOW_HOME) \
	  $(KLAYOUT) -zz -r flow/gds.py < /dev/null > $(MECO_DIR)/4_gds.log 2>&1 \
	  && test -s $(MECO_DIR)/final.gds || { tail -30 $(MECO_DIR)/4_gds.log; exit 1; }

# What moved: wiring net by net, every GDS layer against the base's record,
# and the spares (each unused one still tied)
meco-compare:
	python3 flow/meco/wire_check.py --base $(MECO_BASE_PNR)/final.def --patched $(MECO_DIR)/final.def \
	  --routed $(MECO_DIR)/route_nets.txt --branch $(MECO_DIR)/branch_nets.txt \
	  --released $(MECO_DIR)/released_nets.txt --out $(MECO_DIR)/reports/wire_check.txt
	$(RECORD_PYTHON) flow/tapeout_record.py layers --base $(MECO_BASE_RECORD) --patched $(MECO_DIR)/final.gds \
	  --keep $(MECO_KEEP_LAYERS) > $(MECO_DIR)/reports/layers.txt || { cat $(MECO_DIR)/reports/layers.txt; exit 1; }
	cat $(MECO_DIR)/reports/layers.txt
	$(MAKE) --no-print-directory check-spares CHECK_DEF=$(MECO_DIR)/final.def CHECK_RUN_DIR=$(MECO_DIR)/checks \
	  CHECK_SPARES_USED=$(MECO_DIR)/used_spares.txt

# The netlist that the patched layout must equal: the head's, or the
# base's RTL with the patch's RTL change, applied to a copy
meco-synth:
	$(if $(filter head,$(MECO_RTL)),$(MAKE) --no-print-directory synth, \
	  $(if $(filter none,$(MECO_RTL)),@echo "$(MECO_NAME) names no RTL", \
	  mkdir -p $(MECO_DIR)/src/build && \
	  rsync -a --checksum --delete --exclude=/build $(MECO_BASE_SRC)/ $(MECO_DIR)/src/ && \
	  patch -p1 -s -d $(MECO_DIR)/src < $(MECO_RTL) && \
	  $(MAKE) -C $(MECO_DIR)/src --no-print-directory synth THREADS=$(MECO_THREADS)))

meco: meco-map
	$(MAKE) --no-print-directory meco-route MECO_PATCH=$(MECO_PATCH)
	$(MAKE) --no-print-directory meco-compare MECO_PATCH=$(MECO_PATCH)

# Sign-off of the patched layout: its configuration is generated from the
# run's records and committed, and the stage fails when the two differ
MECO_SIGNOFF_JOBS ?= 4
meco-signoff:
	python3 flow/meco/frozen_table.py --patch $(MECO_PATCH) --base $(MECO_BASE_DEF) \
	  --layers $(MECO_DIR)/reports/layers.txt --leaves $(MECO_DIR)/clock_leaves.txt --out $(MECO_DIR)/meco.toml
	diff $(MECO_DIR)/meco.toml signoff/meco_$(MECO_NAME).toml \
	  || { echo "signoff/meco_$(MECO_NAME).toml differs from the run's records"; exit 1; }
	$(SIGNOFF) run signoff/meco_$(MECO_NAME).toml -D layout=$(MECO_DIR) -D netlist=$(MECO_SYNTH) \
	  --only $(MECO_SIGNOFF_CHECKS) -j $(MECO_SIGNOFF_JOBS) --out build/signoff/meco_$(MECO_NAME) \
	  > $(MECO_DIR)/signoff.log 2>&1; status=$$?; tail -n 30 $(MECO_DIR)/signoff.log; exit $$status

# Clock arrivals at every sink of the joined leaves, base and patched, at
# SS and FF, each layout with its own extraction
meco-leaves:
	@test -s $(MECO_DIR)/clock_leaves.txt || { echo "$(MECO_NAME) joins no clock leaf"; exit 0; }
	for corner in SS FF; do \
	  CHECK_DEF=$(MECO_BASE_DEF) CHECK_SPEF=$(MECO_BASE_PNR)/final.spef CHECK_CORNER=$$corner CHECK_SDC=constraints/wdd_func.sdc \
	    MECO_LEAVES=$(MECO_DIR)/clock_leaves.txt CHECK_OUT=$(MECO_DIR)/reports/leaves_base_$$corner.tsv CHECK_THREADS=$(MECO_THREADS) \
	    $(OPENROAD) flow/meco/leaf_arrivals.tcl < /dev/null > $(MECO_DIR)/leaves_base_$$corner.log 2>&1 \
	    || { tail -n 20 $(MECO_DIR)/leaves_base_$$corner.log; exit 1; }; \
	  CHECK_DEF=$(MECO_DIR)/final.def CHECK_SPEF=$(MECO_DIR)/final.spef CHECK_CORNER=$$corner CHECK_SDC=constraints/wdd_func.sdc \
	    MECO_LEAVES=$(MECO_DIR)/clock_leaves.txt CHECK_OUT=$(MECO_DIR)/reports/leaves_patched_$$corner.tsv CHECK_THREADS=$(MECO_THREADS) \
	    $(OPENROAD) flow/meco/leaf_arrivals.tcl < /dev/null > $(MECO_DIR)/leaves_patched_$$corner.log 2>&1 \
	    || { tail -n 20 $(MECO_DIR)/leaves_patched_$$corner.log; exit 1; }; \
	done
	python3 flow/meco/leaf_compare.py --before $(MECO_DIR)/reports/leaves_base_SS.tsv $(MECO_DIR)/reports/leaves_base_FF.tsv \
	  --after $(MECO_DIR)/reports/leaves_patched_SS.tsv $(MECO_DIR)/reports/leaves_patched_FF.tsv \
	  --out $(MECO_DIR)/reports/leaves.txt

# The project's own checks on the patched layout, each in the run's folder
MECO_CHECKS ?=
meco-checks:
	failed=""; for check in $(MECO_CHECKS); do \
	  $(MAKE) --no-print-directory check-$$check LAYOUT_DIR=$(MECO_DIR) CHECK_RUN_DIR=$(MECO_DIR)/checks \
	    CHECK_SPEF=$(MECO_DIR)/final.spef > $(MECO_DIR)/check_$$check.log 2>&1 || failed="$$failed $$check"; \
	  tail -n 3 $(MECO_DIR)/check_$$check.log; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# The chain check of the floorplan check on the patched layout
meco-chains:
	python3 scripts/check_floorplan.py --start $(MECO_BASE_PNR)/1_3_scan.def $(MECO_DIR)/final.def \
	  > $(MECO_DIR)/reports/floorplan_check.txt; status=$$?; cat $(MECO_DIR)/reports/floorplan_check.txt; exit $$status

# A rehearsal: the patch, its netlist, sign-off and checks, then the picture
meco-rehearsal:
	$(MAKE) --no-print-directory meco MECO_PATCH=$(MECO_PATCH)
	$(MAKE) --no-print-directory meco-synth meco-leaves MECO_PATCH=$(MECO_PATCH)
	status=0; \
	$(MAKE) --no-print-directory meco-signoff MECO_PATCH=$(MECO_PATCH) || status=1; \
	$(MAKE) --no-print-directory meco-checks MECO_PATCH=$(MECO_PATCH) MECO_CHECKS="$(MECO_CHECKS)" || status=1; \
	exit $$status
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(MECO_DIR)/final.def SPARES_USED=$(MECO_DIR)/used_spares.txt \
	  IMAGE_FILE=$(MECO_DIR)/spares.png $(or $(OPENROAD),openroad -exit) -gui flow/image_spares.tcl < /dev/null \
	  > $(MECO_DIR)/image.log 2>&1 || { tail -n 20 $(MECO_DIR)/image.log; exit 1; }

# The four rehearsals on release 1.1's base, each in its own folder with
# its own sign-off run. The last one must stop for want of AO22 spares.
MECO_PATCHES := flow/meco/patches
meco-rehearsals:
	$(MAKE) --no-print-directory meco-rehearsal MECO_PATCH=$(MECO_PATCHES)/v1_fix.json MECO_CHECKS=powerup
	$(MAKE) --no-print-directory meco-rehearsal MECO_PATCH=$(MECO_PATCHES)/planted_register.json MECO_CHECKS="scan capture"
	$(MAKE) --no-print-directory meco-rehearsal MECO_PATCH=$(MECO_PATCHES)/planted_sync.json MECO_CHECKS="scan capture"
	$(MAKE) --no-print-directory meco-chains MECO_PATCH=$(MECO_PATCHES)/planted_sync.json
	$(MAKE) --no-print-directory meco-overask

meco-overask:
	mkdir -p build/meco
	! $(MAKE) --no-print-directory meco-map MECO_PATCH=$(MECO_PATCHES)/ao22_overask.json > build/meco/ao22_overask.log 2>&1
	grep "^metal-only ECO stopped: no free AO22 spare" build/meco/ao22_overask.log
