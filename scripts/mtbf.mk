# Synchronizer settling on the released die and the MTBF of one instance

MTBF_DIR := build/mtbf$(GRADE_SUFFIX)
MTBF_SIGNOFF_DIR ?= build/signoff/$(CONFIG_NAME)
MTBF_TAU ?= char/tau_table.csv
MTBF_CROSSINGS ?= scripts/crossings.csv
MTBF_REQUIREMENT_YEARS ?= 1e9
MTBF_SCAN_PERIOD_NS ?= 10
MTBF_THREADS ?= 4
MTBF_TIMEOUT ?= 900
MTBF_FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
MTBF_CORNERS := SS TT
MTBF_SUMMARY ?= $(MTBF_DIR)/summary.txt

mtbf_empty :=
mtbf_space := $(mtbf_empty) $(mtbf_empty)
mtbf_comma := ,
MTBF_PERIODS := $(subst $(mtbf_space),$(mtbf_comma),$(strip $(GRADE_PERIODS_NS)))

MTBF_SETTLING = $(foreach corner,$(MTBF_CORNERS),$(corner)=$(MTBF_DIR)/settling_$(corner).csv)
MTBF_CHECK_ON = python3 scripts/mtbf_check.py --crossings $(MTBF_CROSSINGS) \
  --periods $(MTBF_PERIODS) --scan-period-ns $(MTBF_SCAN_PERIOD_NS) --requirement-years $(MTBF_REQUIREMENT_YEARS)
MTBF_CHECK = $(MTBF_CHECK_ON) --tau $(MTBF_TAU)

.PHONY: mtbf-parasitics mtbf-timing mtbf-check mtbf-check-negative mtbf-test mtbf-sensitivity

# A sign-off run of the slack step alone, for a die without a run folder
mtbf-parasitics:
	$(SIGNOFF) run $(CONFIG) --only slack -j 4 --out build/signoff/mtbf$(GRADE_SUFFIX)

# Settling reports at SS and TT, one session a corner, side by side
#
# The run folder must hold the grade's own die: its core_clk period is read
# from the constraints that sign-off applied.
mtbf-timing:
	@for file in $(MTBF_SIGNOFF_DIR)/layout/final.v $(addprefix $(MTBF_SIGNOFF_DIR)/parasitics/,$(addsuffix .spef,$(MTBF_CORNERS))); do \
	  test -s $$file || { echo "$$file is missing: give MTBF_SIGNOFF_DIR or run make mtbf-parasitics"; exit 1; }; \
	done
	@period=$$(awk '$$1 == "create_clock" && $$3 == "core_clk" && $$4 == "-period" { print $$5 * 1 }' \
	  $(MTBF_SIGNOFF_DIR)/timing/func/SS/effective.sdc 2>/dev/null); \
	if [ "$$period" != "$$(echo $(GRADE_CORE_NS) | awk '{ print $$1 * 1 }')" ]; then \
	  echo "$(MTBF_SIGNOFF_DIR) was signed off with core_clk at '$$period' ns, GRADE=$(GRADE) has $(GRADE_CORE_NS) ns"; exit 1; \
	fi
	@mkdir -p $(MTBF_DIR)
	@rm -f $(foreach corner,$(MTBF_CORNERS),$(MTBF_DIR)/settling_$(corner).csv)
	@status=0; \
	for corner in $(MTBF_CORNERS); do \
	  MTBF_CORNER=$$corner MTBF_NETLIST=$(MTBF_SIGNOFF_DIR)/layout/final.v \
	    MTBF_SPEF=$(MTBF_SIGNOFF_DIR)/parasitics/$$corner.spef MTBF_OUT=$(MTBF_DIR)/settling_$$corner.csv \
	    MTBF_THREADS=$$(( $(MTBF_THREADS) / 2 > 0 ? $(MTBF_THREADS) / 2 : 1 )) FLOW_HOME=$(MTBF_FLOW_HOME) \
	    timeout $(MTBF_TIMEOUT) $(OPENROAD) scripts/sync_timing.tcl < /dev/null > $(MTBF_DIR)/timing_$$corner.log 2>&1 & \
	done; \
	for corner in $(MTBF_CORNERS); do wait -n || status=1; done; \
	for corner in $(MTBF_CORNERS); do \
	  if [ -s $(MTBF_DIR)/settling_$$corner.csv ]; then tail -n 1 $(MTBF_DIR)/timing_$$corner.log; \
	  else echo "== $$corner session failed"; tail -n 20 $(MTBF_DIR)/timing_$$corner.log; status=1; fi; \
	done; \
	exit $$status

# The check on the reports as they stand, at the grade's periods
mtbf-check:
	@mkdir -p $(MTBF_DIR)
	@rm -f $(MTBF_DIR)/mtbf.txt $(MTBF_SUMMARY)
	$(MTBF_CHECK) --settling $(MTBF_SETTLING) --out $(MTBF_DIR)/mtbf.txt --summary $(MTBF_SUMMARY)

# The check on the die's SS report with one stage interval cut out, and
# without a report, must fail for those reasons. The interval cut is the
# first of the highest number, so a third stage is the one taken where a
# synchronizer has one.
MTBF_BAD_DIR := $(MTBF_DIR)/negative
mtbf-check-negative:
	@test -s $(MTBF_DIR)/settling_SS.csv || { echo "$(MTBF_DIR)/settling_SS.csv is missing: run make mtbf-timing"; exit 1; }
	rm -rf $(MTBF_BAD_DIR)
	mkdir -p $(MTBF_BAD_DIR)
	awk -F, 'NR > 1 && $$3 > top { top = $$3; cut = NR } END { print cut }' $(MTBF_DIR)/settling_SS.csv > $(MTBF_BAD_DIR)/cut_line
	awk -F, -v cut=$$(cat $(MTBF_BAD_DIR)/cut_line) 'NR != cut' $(MTBF_DIR)/settling_SS.csv > $(MTBF_BAD_DIR)/settling_SS.csv
	awk -F, -v cut=$$(cat $(MTBF_BAD_DIR)/cut_line) 'NR == cut { print $$1 " bit " $$2 ": no interval " $$3 " in the settling report" }' \
	  $(MTBF_DIR)/settling_SS.csv > $(MTBF_BAD_DIR)/expected
	! $(MTBF_CHECK) --settling SS=$(MTBF_BAD_DIR)/settling_SS.csv > $(MTBF_BAD_DIR)/cut.txt
	grep -qF "fault: SS: $$(cat $(MTBF_BAD_DIR)/expected)" $(MTBF_BAD_DIR)/cut.txt
	! $(MTBF_CHECK) --settling SS=$(MTBF_BAD_DIR)/missing.csv > $(MTBF_BAD_DIR)/missing.txt
	grep -q "^fault: $(MTBF_BAD_DIR)/missing.csv: cannot be read" $(MTBF_BAD_DIR)/missing.txt
	@echo "the MTBF check failed on a missing report and on one with a stage interval cut out ($$(cat $(MTBF_BAD_DIR)/expected))"

# The instance total with every tau of the table scaled, one check a factor,
# on the reports as they stand. It reports each total against the
# requirement and fails only where a check gives no total.
MTBF_TAU_SCALES ?= 0.93 1.00 1.05 1.07
MTBF_SENSITIVITY := $(MTBF_DIR)/sensitivity
mtbf-sensitivity:
	@rm -rf $(MTBF_SENSITIVITY)
	@mkdir -p $(MTBF_SENSITIVITY)
	@for factor in $(MTBF_TAU_SCALES); do \
	  python3 scripts/tau_scale.py $(MTBF_TAU) --factor $$factor --out $(MTBF_SENSITIVITY)/tau_$$factor.csv \
	    || { echo "tau x $$factor: no total (no scaled table)"; continue; }; \
	  $(MTBF_CHECK_ON) --tau $(MTBF_SENSITIVITY)/tau_$$factor.csv --settling $(MTBF_SETTLING) \
	    --out $(MTBF_SENSITIVITY)/mtbf_$$factor.txt > $(MTBF_SENSITIVITY)/check_$$factor.log; \
	  total=$$(sed -n 's/^instance total at SS: \([^ ]*\) years, \(meets\|under\) .*/\1 \2/p' $(MTBF_SENSITIVITY)/check_$$factor.log); \
	  if [ -z "$$total" ]; then echo "tau x $$factor: no total"; tail -n 3 $(MTBF_SENSITIVITY)/check_$$factor.log; \
	  else echo "tau x $$factor: instance total at SS $${total% *} years ($${total#* } the requirement)"; fi; \
	done | tee $(MTBF_SENSITIVITY)/summary.txt; \
	! grep -q "no total" $(MTBF_SENSITIVITY)/summary.txt

# The check on small committed inputs
mtbf-test:
	python3 -m unittest discover -s tests/mtbf
