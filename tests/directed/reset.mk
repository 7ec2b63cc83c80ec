# Directed reset runs of review rows E1 and E2, run from the project root

RESET_DIR ?= build/directed/reset$(GRADE_SUFFIX)
RESET_PERIOD_NS ?= $(or $(GRADE_CORE_NS),1.0)
RESET_TIMEOUT ?= 120
RESET_RUNS ?= chan_reset core_reset reg_reset reset_edge reg_then_core
RESET_BENCH := tests/directed/wdd_reset_tb.sv
# Three build jobs, one fewer than the locked bench, to share the machine
RESET_FLAGS := $(subst -j 4,-j 3,$(BENCH_VERILATOR_FLAGS))
RESET_CONTROL := rtl/wdd_hash_control.sv
RESET_CSR := rtl/wdd_csr.sv
RESET_TOP := rtl/wdd.sv

.PHONY: directed-reset directed-reset-negative

# Builds the bench in $$dir from the RTL list $$rtl
RESET_BUILD = mkdir -p $$dir && \
  $(VERILATOR) $(RESET_FLAGS) --top-module wdd_reset_tb -Mdir $$dir/verilator -o wdd_reset_tb \
    $(BENCH_MODELS) $$rtl $(RESET_BENCH) > $$dir/verilator.log 2>&1 \
  || { grep -A4 '%Error' $$dir/verilator.log | head -n 40; exit 1; }

$(RESET_DIR)/rtl/verilator/wdd_reset_tb: $(RESET_BENCH) $(BENCH_MODELS) $(BENCH_RTL) design.json
	@dir=$(RESET_DIR)/rtl; rtl="$(BENCH_RTL)"; $(RESET_BUILD)

# A run passes when the last line it prints, apart from the simulator's closing notes that open
# with "- ", is BENCH PASS and the simulator exits cleanly
directed-reset: $(RESET_DIR)/rtl/verilator/wdd_reset_tb
	@failed=""; \
	for run in $(RESET_RUNS); do \
	  log=$(RESET_DIR)/rtl/$$run.log; \
	  start=$$(date +%s%N); \
	  timeout $(RESET_TIMEOUT) $< +verilator+quiet +test=$$run +period_ns=$(RESET_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
	  printf '%-14s %4d.%d s  %s\n' $$run $$((tenths / 10)) $$((tenths % 10)) "$$last"; \
	  grep -E '^(FIGURE|CASE) ' $$log | sed 's/^/    /'; \
	  [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed (logs in $(RESET_DIR)/rtl)"; exit 1; fi

# Each planted fault is an edit of a copy of one RTL file that must change exactly the number of
# lines given with it, and the run named with it must end in BENCH FAIL with the error that the
# fault provokes. An edit that no longer applies as written, a build that fails, a crash, a
# time-out or a pass leaves no such pair, and the target fails.
#   chan_reload_zero   the reload after a channel reset takes 0, not the core copy
#   core_reload_zero   a core reset reloads its own cleared copy, not the selects
#   clear_due_ignored  the selects are loaded while a register reset is still to finish (release 1.1)
#   select1_mixed      only select 0 keeps the masks in use while a register reset is to finish
#   select_held        a select write is held while a change is pending, also with no limit written
#   status_low         HASH_STATUS reads 0 during a change
#   status_stuck       the pending bit waits for the register reset to finish, which waits for it
#   core_ready_late    the ingress handshake outputs follow their registers into a core reset
#   chan_valid_late    pcN_valid follows its register into a channel reset
#   reg_ready_late     the register port's handshake outputs follow their registers into a reset
#   select_copy_kept   the core's copy of the selects is cleared after a register reset only while a
#                      change is pending, so a later core reset reloads the old masks
RESET_FAULTS := chan_reload_zero core_reload_zero clear_due_ignored select1_mixed select_held status_low \
  status_stuck core_ready_late chan_valid_late reg_ready_late select_copy_kept

directed-reset-negative:
	@failed=""; \
	for fault in $(RESET_FAULTS); do \
	  dir=$(RESET_DIR)/negative_$$fault; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  case $$fault in \
	    chan_reload_zero) file=$(RESET_CONTROL); run=chan_reset; error='wrong address'; lines=2; \
	      edit="s/load_select\([01]\) <= select[01];/load_select\1 <= '0;/" ;; \
	    core_reload_zero) file=$(RESET_CONTROL); run=core_reset; error='wrong channel'; lines=2; \
	      edit="s/<= hash_clear_due ? select\([01]\)/<= (hash_clear_due || !hash_req) ? select\1/" ;; \
	    clear_due_ignored) file=$(RESET_CONTROL); run=reg_reset; error='the new set in use after a register reset'; \
	      lines=2; edit="s/<= hash_clear_due ? select[01] : hash_select\([01]\);/<= hash_select\1;/" ;; \
	    select1_mixed) file=$(RESET_CONTROL); run=reg_reset; error='match neither the old nor the new set'; lines=1; \
	      edit="s/<= hash_clear_due ? select1 : hash_select1;/<= hash_select1;/" ;; \
	    select_held) file=$(RESET_CSR); run=reg_reset; error='HASH_SELECT1 write held for'; lines=1; \
	      edit="s/(write_hash \&\& hash_status \&\& (\&limit_open))/(write_hash \&\& hash_pending)/" ;; \
	    status_low) file=$(RESET_CSR); run=reg_reset; error='HASH_STATUS 00000000 while'; lines=1; \
	      edit="s/read_value = {31'b0, hash_status};/read_value = 32'b0;/" ;; \
	    status_stuck) file=$(RESET_CSR); run=reg_reset; error='HASH_STATUS still 00000001'; lines=1; \
	      edit="s/assign hash_pending  = hash_req || hash_ack || hash_busy;/assign hash_pending  = hash_req || hash_ack || hash_busy || hash_clear_due;/" ;; \
	    core_ready_late) file=$(RESET_TOP); run=reset_edge; error='in0_awready 1 at core_clk edge 1'; lines=12; \
	      edit="s/ \&\& core_ports_on;/;/" ;; \
	    chan_valid_late) file=$(RESET_TOP); run=reset_edge; error='_valid 1 at chan_clk edge 1'; lines=4; \
	      edit="s/ \&\& chan_ports_on;/;/" ;; \
	    reg_ready_late) file=$(RESET_TOP); run=reset_edge; error='csr_awready 1 at reg_clk edge 1'; lines=5; \
	      edit="s/ \&\& reg_ports_on;/;/" ;; \
	    select_copy_kept) file=$(RESET_CSR); run=reg_then_core; error='wrong channel'; lines=1; \
	      edit="s/end else if (hash_clear_due \&\& !hash_pending) begin/end else if (hash_clear_due \&\& hash_pending) begin/" ;; \
	  esac; \
	  copy=$$dir/$$(basename $$file); \
	  sed -e "$$edit" $$file > $$copy; \
	  changed=$$(diff $$file $$copy | grep -c '^>'); \
	  if [ "$$changed" != "$$lines" ]; then \
	    echo "$$fault: the edit changes $$changed lines of $$file, not $$lines"; exit 1; \
	  fi; \
	  rtl=""; \
	  for source in $(BENCH_RTL); do \
	    if [ $$source = $$file ]; then rtl="$$rtl $$copy"; else rtl="$$rtl $$source"; fi; \
	  done; \
	  ( $(RESET_BUILD) ) || exit 1; \
	  log=$$dir/$$run.log; \
	  timeout $(RESET_TIMEOUT) $$dir/verilator/wdd_reset_tb +verilator+quiet +test=$$run > $$log 2>&1; status=$$?; \
	  if grep -q '^BENCH FAIL' $$log && grep -q "$$error" $$log; then \
	    result="FAILS as it should ($$changed lines changed, $$(grep -c "$$error" $$log) errors naming it)"; \
	  else \
	    result="did not fail (exit $$status, last line: $$(grep -v '^- ' $$log | tail -n 1))"; failed="$$failed $$fault"; \
	  fi; \
	  printf '%-18s %-13s %s\n' $$fault $$run "$$result"; \
	done; \
	if [ -n "$$failed" ]; then echo "planted faults not caught:$$failed (logs in $(RESET_DIR))"; exit 1; fi
