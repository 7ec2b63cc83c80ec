# Record of a taped-out layout, and the negative runs of its comparisons

RECORD_WORK ?= build/record
RECORD_DEF ?= build/eco/final.def
RECORD_GDS ?= build/eco/final.gds
RECORD_KEEP ?= M8,M9
RECORD_PYTHON ?= python3
RECORD_DIR := $(RECORD_WORK)/record
RECORD_NEGATIVE := $(RECORD_WORK)/negative

# One ASAP7 placement site (0.054 um) at 1000 DEF units per micron
RECORD_SITE ?= 54

.PHONY: record record-negative record-layer-negative

# The layout files are not prerequisites, so that this never starts a build
# of the layout. The record is written again at every call.
record:
	$(RECORD_PYTHON) flow/tapeout_record.py write --def $(RECORD_DEF) --gds $(RECORD_GDS) --out $(RECORD_DIR)

# The first spare in the DEF moved one site east. The compare must exit 1
# and name that spare as the only instance that differs.
record-negative: record
	@mkdir -p $(RECORD_NEGATIVE)
	rm -f $(RECORD_NEGATIVE)/moved_spare.txt
	awk -v site=$(RECORD_SITE) -v moved_list=$(RECORD_NEGATIVE)/moved_spare.txt ' \
	  $$1 == "COMPONENTS" { inside = 1 } \
	  $$1 == "END" && $$2 == "COMPONENTS" { inside = 0 } \
	  inside && !moved && $$1 == "-" && $$2 ~ /^spare_/ { \
	    for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += site; moved = 1; break } \
	    if (!moved) { print "no placement on the line of " $$2 > "/dev/stderr"; failed = 4; exit } \
	    print $$2 > moved_list } \
	  { print } \
	  END { if (failed) exit failed; exit moved ? 0 : 3 }' $(RECORD_DEF) > $(RECORD_NEGATIVE)/moved_spare.def; \
	status=$$?; \
	if [ $$status -eq 3 ]; then echo "no spare_* instance among the components of $(RECORD_DEF), so no spare can be moved"; fi; \
	exit $$status
	spare=$$(cat $(RECORD_NEGATIVE)/moved_spare.txt); \
	status=0; \
	$(RECORD_PYTHON) flow/tapeout_record.py compare --record $(RECORD_DIR) --def $(RECORD_NEGATIVE)/moved_spare.def \
	  --gds $(RECORD_GDS) > $(RECORD_NEGATIVE)/moved_spare_compare.txt || status=$$?; \
	cat $(RECORD_NEGATIVE)/moved_spare_compare.txt; \
	[ $$status -eq 1 ] || { echo "compare exited $$status on a moved spare, not 1"; exit 1; }; \
	grep -Eq "^origin +$$spare: " $(RECORD_NEGATIVE)/moved_spare_compare.txt || { echo "compare did not name $$spare"; exit 1; }; \
	grep -q "^instances: .*, 1 differ$$" $(RECORD_NEGATIVE)/moved_spare_compare.txt || { echo "compare named more than $$spare"; exit 1; }; \
	echo "compare failed on $$spare moved by one site, as it must"

# A copy of the GDS with one shape added on M8 (80/0). The layer compare
# with M8 kept must exit 1 on it.
record-layer-negative: record
	@mkdir -p $(RECORD_NEGATIVE)
	$(RECORD_PYTHON) -c 'import sys, klayout.db as kdb; layout = kdb.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(80, 0)).insert(kdb.DBox(10.0, 10.0, 12.0, 10.1)); layout.write(sys.argv[2])' \
	  $(RECORD_GDS) $(RECORD_NEGATIVE)/added_m8.gds
	status=0; \
	$(RECORD_PYTHON) flow/tapeout_record.py layers --base $(RECORD_DIR) --patched $(RECORD_NEGATIVE)/added_m8.gds \
	  --keep $(RECORD_KEEP) > $(RECORD_NEGATIVE)/added_m8_layers.txt || status=$$?; \
	cat $(RECORD_NEGATIVE)/added_m8_layers.txt; \
	[ $$status -eq 1 ] || { echo "the layer compare exited $$status on an added M8 shape, not 1"; exit 1; }; \
	grep -Eq "^80/0 .* changed  \(kept layer\)$$" $(RECORD_NEGATIVE)/added_m8_layers.txt || { echo "the layer compare did not name 80/0"; exit 1; }; \
	echo "the layer compare failed on a shape added on M8, as it must"

# What a grade tapes out: the main flow's final layout and GDS, release 1.5
# in tapeout-1.5/ and release 2.2 (HS) in tapeout-hs-2.2/. Each record is
# committed; the release build compares its own rebuild with it and fails on
# any difference. The records of earlier releases stay beside them.
TAPEOUT_RECORD ?= tapeout$(GRADE_SUFFIX)-$(MAIN_RELEASE)
TAPEOUT_LAYOUT ?= $(PNR_DIR)

.PHONY: tapeout-record tapeout-check

tapeout-record:
	$(RECORD_PYTHON) flow/tapeout_record.py write --def $(TAPEOUT_LAYOUT)/final.def \
	  --gds $(TAPEOUT_LAYOUT)/final.gds --out $(TAPEOUT_RECORD)

tapeout-check:
	$(RECORD_PYTHON) flow/tapeout_record.py compare --record $(TAPEOUT_RECORD) \
	  --def $(TAPEOUT_LAYOUT)/final.def --gds $(TAPEOUT_LAYOUT)/final.gds
