# Extra top-level bench for early W beats, line order, the scan clock path and near-empty stall
# isolation

FUNCTION_RUNS ?= early order scan near_empty
FUNCTION_DIR := build/extra/function
FUNCTION_TB := tests/extra/wdd_function_tb.sv
FUNCTION_JOBS ?= 3
FUNCTION_FLAGS := $(subst -j 4,-j $(FUNCTION_JOBS),$(BENCH_VERILATOR_FLAGS))

.PHONY: extra-function extra-function-mutants

# Builds the bench in folder $(1) from RTL list $(2), then runs every entry. A run passes when its
# last line, not counting the simulator's closing notes, is BENCH PASS.
define function_build_run
	mkdir -p $(1)
	$(VERILATOR) $(FUNCTION_FLAGS) --top-module wdd_function_tb -Mdir $(1)/verilator -o wdd_function_tb \
	  $(BENCH_MODELS) $(2) $(FUNCTION_TB) > $(1)/verilator.log 2>&1 \
	  || { grep -A4 '%Error' $(1)/verilator.log | head -n 40; exit 1; }
	@failed=""; \
	for run in $(FUNCTION_RUNS); do \
	  log=$(1)/$$run.log; \
	  start=$$(date +%s%N); \
	  timeout $(BENCH_TIMEOUT) $(1)/verilator/wdd_function_tb +verilator+quiet +test=$$run \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  printf '%-10s %4d.%d s  %s\n' $$run $$((tenths / 10)) $$((tenths % 10)) "$$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	echo "$$failed" > $(1)/failed
endef

extra-function: $(BENCH_RTL) $(BENCH_MODELS) $(FUNCTION_TB)
	$(call function_build_run,$(FUNCTION_DIR),$(BENCH_RTL))
	@failed=$$(cat $(FUNCTION_DIR)/failed); \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed (logs in $(FUNCTION_DIR))"; exit 1; fi

# Each mutant is one edit of one RTL file, made where the sign-off draw placed it:
#  1  the age filter of the allocator's second pass removed (condition at line 131 stuck at 0)
#  2  masks_valid of egress 0 stuck at 1
#  3  ENTRY_EARLY with bit 0 inverted in any_early_next (every ingress port, the draw hit port 0)
#  4  B2 of the core clock mux stuck at 0, made by tying u_core_occ's scan_clk low, which gives
#     the same AO22 output
FUNCTION_MUTANT_FILE_1 := rtl/wdd_allocator.sv
FUNCTION_MUTANT_FROM_1 := win_second = channel_pick(oldest_offer(eligible_second, request_older), ahead);
FUNCTION_MUTANT_TO_1   := win_second = channel_pick(eligible_second, ahead);
FUNCTION_MUTANT_FILE_2 := rtl/wdd_egress.sv
FUNCTION_MUTANT_FROM_2 := assign rd_issue         = credit_available && masks_valid && !load_seen;
FUNCTION_MUTANT_TO_2   := assign rd_issue         = credit_available && (masks_valid || CHANNEL == 0) && !load_seen;
FUNCTION_MUTANT_FILE_3 := rtl/wdd_ingress.sv
FUNCTION_MUTANT_FROM_3 := any_early_next || (state_next[entry] == ENTRY_EARLY);
FUNCTION_MUTANT_TO_3   := any_early_next || (state_next[entry] == entry_state_t'(2'b00));
FUNCTION_MUTANT_FILE_4 := rtl/wdd.sv
FUNCTION_MUTANT_FROM_4 := wdd_occ u_core_occ (\n    .func_clk  (core_clk),\n    .scan_clk  (scan_clk),
FUNCTION_MUTANT_TO_4   := wdd_occ u_core_occ (\n    .func_clk  (core_clk),\n    .scan_clk  (1'b0),

# The edit must match exactly once, or the mutant is not made and the target stops
function_mutate = python3 -c 'import sys; text = open(sys.argv[1]).read(); old = sys.argv[2].replace("\\n", "\n"); \
  new = sys.argv[3].replace("\\n", "\n"); n = text.count(old); \
  sys.exit("mutant edit matches %d times in %s" % (n, sys.argv[1])) if n != 1 else None; \
  open(sys.argv[4], "w").write(text.replace(old, new))'

extra-function-mutants: $(BENCH_RTL) $(BENCH_MODELS) $(FUNCTION_TB)
	@rm -f $(FUNCTION_DIR)/mutants.txt
	$(foreach n,1 2 3 4,$(call function_mutant,$(n)))
	@cat $(FUNCTION_DIR)/mutants.txt
	@! grep -q survived $(FUNCTION_DIR)/mutants.txt

define function_mutant
	mkdir -p $(FUNCTION_DIR)/mutant_$(1)
	$(function_mutate) $(FUNCTION_MUTANT_FILE_$(1)) "$(FUNCTION_MUTANT_FROM_$(1))" "$(FUNCTION_MUTANT_TO_$(1))" \
	  $(FUNCTION_DIR)/mutant_$(1)/$(notdir $(FUNCTION_MUTANT_FILE_$(1)))
	$(call function_build_run,$(FUNCTION_DIR)/mutant_$(1),$(patsubst $(FUNCTION_MUTANT_FILE_$(1)),$(FUNCTION_DIR)/mutant_$(1)/$(notdir $(FUNCTION_MUTANT_FILE_$(1))),$(BENCH_RTL)))
	@failed=$$(cat $(FUNCTION_DIR)/mutant_$(1)/failed); \
	if [ -n "$$failed" ]; then verdict="caught by$$failed"; else verdict=survived; fi; \
	echo "mutant $(1) $(FUNCTION_MUTANT_FILE_$(1)): $$verdict" >> $(FUNCTION_DIR)/mutants.txt

endef
