# Metastability characterization of the synchronizer flops (outside CI)

CHAR_DIR ?= build/char
CHAR_JOBS ?= 6
CHAR_OPTIONS ?=

.PHONY: char char-negative char-test char-calibration

# About half an hour at six simulator processes. A calibration outside 5%
# stops the run unless CHAR_OPTIONS=--accept-calibration records it.
char:
	mkdir -p $(CHAR_DIR)
	set -o pipefail; python3 char/characterize.py --jobs $(CHAR_JOBS) --build $(CHAR_DIR) $(CHAR_OPTIONS) \
	  | tee $(CHAR_DIR)/run.log

# The master fit on offsets of 10 to 100 ps from balance, which must be refused
char-negative:
	mkdir -p $(CHAR_DIR)/negative
	! python3 char/characterize.py --cells DFFHQNx1_ASAP7_75t_R --corners SS --events master --far \
	  --accept-calibration --jobs $(CHAR_JOBS) --build $(CHAR_DIR)/negative \
	  --table $(CHAR_DIR)/negative/table.csv > $(CHAR_DIR)/negative/report.txt 2>&1
	grep -q "^FAIL fit DFFHQNx1_ASAP7_75t_R SS master: .*never enters the metastable window" \
	  $(CHAR_DIR)/negative/report.txt
	@grep "^FAIL fit" $(CHAR_DIR)/negative/report.txt
	@echo "the fit refused a sweep that stays far from balance"

# The calibration decks alone, on the extracted netlists (as make char) or,
# with CHAR_NETLIST=schematic, on the kit's schematics without parasitics,
# to show which of the two the Liberty's clock-to-output follows. Under a
# minute; a miss of the 5% bound is reported, a deck that fails stops it.
CHAR_NETLIST ?= extracted
char-calibration:
	mkdir -p $(CHAR_DIR)/calibration-$(CHAR_NETLIST)
	set -o pipefail; python3 char/characterize.py --calibration-only --netlist $(CHAR_NETLIST) --jobs $(CHAR_JOBS) \
	  --build $(CHAR_DIR)/calibration-$(CHAR_NETLIST) | tee $(CHAR_DIR)/calibration-$(CHAR_NETLIST)/run.log

char-test:
	python3 -m unittest discover -s tests/char
