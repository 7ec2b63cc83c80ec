# Extra bench for credit-limit loads, a channel reset and hash-select writes under traffic, run from the
# project root

CONTROL_DIR := build/extra/control
CONTROL_BENCH := tests/extra/wdd_control_tb.sv
CONTROL_RUNS ?= limit chan_reset limit_reset select_hold select_hold_reset
CONTROL_PERIOD_NS ?= 1
CONTROL_TIMEOUT ?= 60
CONTROL_VERILATOR_FLAGS := --binary --timing -j 3 -Wno-fatal --timescale 1ns/1ps

.PHONY: extra-control extra-control-mutants

# Build in $$dir from $$rtl
CONTROL_BUILD = mkdir -p $$dir && \
  $(VERILATOR) $(CONTROL_VERILATOR_FLAGS) --top-module wdd_control_tb -Mdir $$dir/verilator -o wdd_control_tb \
    $(BENCH_MODELS) $$rtl $(CONTROL_BENCH) > $$dir/verilator.log 2>&1 \
  || { grep -A4 '%Error' $$dir/verilator.log | head -n 40; exit 1; }

# The runs in $$runs of the bench in $$dir. A run passes when its last line, apart from the
# simulator's closing notes that open with "- ", is BENCH PASS. Failed runs are left in $$failed.
CONTROL_RUN_ALL = failed=""; \
  for run in $$runs; do \
    log=$$dir/$$run.log; \
    start=$$(date +%s%N); \
    timeout $(CONTROL_TIMEOUT) $$dir/verilator/wdd_control_tb +test=$$run +period_ns=$(CONTROL_PERIOD_NS) > $$log 2>&1; \
    last=$$(grep -v '^- ' $$log | tail -n 1); \
    tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
    printf '  %-12s %4d.%d s  %s\n' $$run $$((tenths / 10)) $$((tenths % 10)) "$$last"; \
    [ "$$last" = "BENCH PASS" ] || failed="$$failed $$run"; \
  done

$(CONTROL_DIR)/verilator/wdd_control_tb: $(CONTROL_BENCH) $(BENCH_MODELS) $(BENCH_RTL) design.json
	@dir=$(CONTROL_DIR); rtl="$(BENCH_RTL)"; $(CONTROL_BUILD)

extra-control: $(CONTROL_DIR)/verilator/wdd_control_tb
	@dir=$(CONTROL_DIR); runs="$(CONTROL_RUNS)"; $(CONTROL_RUN_ALL); \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed (logs in $(CONTROL_DIR))"; exit 1; fi

# Writes a copy of a file with each OLD replaced by NEW. Every OLD must occur exactly once, so an
# edit that no longer applies stops the target. Backslash escapes are decoded (\n, \x27 for ').
CONTROL_EDIT = python3 -c 'import sys; \
  source, copy = sys.argv[1:3]; text = open(source).read(); \
  pairs = [(old.encode().decode("unicode_escape"), new.encode().decode("unicode_escape")) \
           for old, new in zip(sys.argv[3::2], sys.argv[4::2])]; \
  bad = [old for old, new in pairs if text.count(old) != 1]; \
  bad and sys.exit(source + ": text to change not found exactly once: " + repr(bad[0])); \
  [text := text.replace(old, new) for old, new in pairs]; \
  open(copy, "w").write(text)'

# The three control-logic mutants that the locked bench missed run every run and count as caught
# when one fails. 1 and 3 are confined to their instance by the egress CHANNEL parameter. The
# channel buffer has no such parameter, so mutant 2 loses the read pipeline's reset in all four
# buffers, not only in u_buffer1. The faults planted for the hash-select runs from 4 on name their
# runs and the error that each of those runs must report.
#   4  a select write is held whenever a change is pending, which hangs both select_hold runs
#   5  a channel reset leaves the limits counted as written, so a held select write stays held
#   6  ports take AW between a change and the one that a select write asked for while it ran, so
#      lines are hashed for a channel with no limit and the second change never drains
#   7  a select write is never held, also with every limit written
#   8  channel 3 counts as having a limit whenever no channel reset is seen, so a select write is held
#      while only channel 3 has none, and the CREDIT_LIMIT3 write behind it is never taken
#   9  a limit request falls in the cycle after its write whatever the acknowledge, so a limit
#      written in a channel reset is lost and a second write to it is answered in the reset
extra-control-mutants:
	@survived=""; \
	for n in 1 2 3 4 5 6 7 8 9; do \
	  dir=$(CONTROL_DIR)/mutant_$$n; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  runs="$(CONTROL_RUNS)"; error=""; \
	  case $$n in \
	    1) file=rtl/wdd_egress.sv; what="u_egress1 limit_seen stuck at 0"; \
	       $(CONTROL_EDIT) $$file $$dir/wdd_egress.sv \
	         "({load_seen, limit_seen, clear_seen})" "({load_seen, limit_seen_raw, clear_seen})" \
	         "  logic clear_seen;\n" \
	         "  logic clear_seen;\n  logic limit_seen_raw;\n\n  assign limit_seen = (CHANNEL == 1) ? 1\x27b0 : limit_seen_raw;\n" \
	         || exit 1 ;; \
	    2) file=rtl/wdd_channel_buffer.sv; what="read pipeline reset lost (all buffers)"; \
	       $(CONTROL_EDIT) $$file $$dir/wdd_channel_buffer.sv \
	         "    if (!chan_rst_n) begin\n      issue_valid <= 1\x27b0;" \
	         "    if (1\x27b0) begin\n      issue_valid <= 1\x27b0;" \
	         || exit 1 ;; \
	    3) file=rtl/wdd_egress.sv; what="u_egress2 limit reloaded while limit_seen"; \
	       $(CONTROL_EDIT) $$file $$dir/wdd_egress.sv \
	         "else if (limit_seen && !limit_ack) begin" \
	         "else if (limit_seen && (!limit_ack || (CHANNEL == 2))) begin" \
	         || exit 1 ;; \
	    4) file=rtl/wdd_csr.sv; what="select write held while a change is pending"; \
	       runs="select_hold select_hold_reset"; error="hang: CREDIT_LIMIT"; \
	       $(CONTROL_EDIT) $$file $$dir/wdd_csr.sv \
	         "(write_hash && hash_status && (&limit_open))" "(write_hash && hash_pending)" \
	         || exit 1 ;; \
	    5) file=rtl/wdd_csr.sv; what="limits still counted as written after a channel reset"; \
	       runs="select_hold_reset"; error="hang: CREDIT_LIMIT0 write not answered"; \
	       $(CONTROL_EDIT) $$file $$dir/wdd_csr.sv \
	         "        if (!chan_reset_seen_n) begin\n          limit_open[channel] <= 1\x27b0;" \
	         "        if (1\x27b0) begin\n          limit_open[channel] <= 1\x27b0;" \
	         || exit 1 ;; \
	    6) file=rtl/wdd_hash_control.sv; what="AW taken while a select write waits for its change"; \
	       runs="select_hold"; error="HASH_STATUS still 00000001"; \
	       $(CONTROL_EDIT) $$file $$dir/wdd_hash_control.sv \
	         "!change_pending_next && !hash_due && " "!change_pending_next && " \
	         || exit 1 ;; \
	    7) file=rtl/wdd_csr.sv; what="select write never held"; \
	       runs="select_hold"; error="HASH_SELECT1 write answered while the change before it"; \
	       $(CONTROL_EDIT) $$file $$dir/wdd_csr.sv \
	         "(write_hash && hash_status && (&limit_open))" "(write_hash && 1\x27b0)" \
	         || exit 1 ;; \
	    8) file=rtl/wdd_csr.sv; what="channel 3 counted as having a limit"; \
	       runs="select_hold"; error="hang: CREDIT_LIMIT3 write not answered"; \
	       $(CONTROL_EDIT) $$file $$dir/wdd_csr.sv \
	         "          limit_open[channel] <= 1\x27b0;\n        end else if (write_fire" \
	         "          limit_open[channel] <= 1\x27b0;\n        end else if (channel == NUM_CHANNELS - 1) begin\n          limit_open[channel] <= 1\x27b1;\n        end else if (write_fire" \
	         || exit 1 ;; \
	    9) file=rtl/wdd_csr.sv; what="limit request not held for its acknowledge"; \
	       runs="limit_reset"; error="channel 1: 0 beats sent, expected 6"; \
	       $(CONTROL_EDIT) $$file $$dir/wdd_csr.sv \
	         "end else if (limit_ack_seen[channel]) begin" "end else if (!(limit_ack_seen[channel])) begin" \
	         || exit 1 ;; \
	  esac; \
	  cmp -s $$file $$dir/$$(basename $$file) && { echo "mutant $$n: copy equals $$file"; exit 1; }; \
	  rtl=""; \
	  for source in $(BENCH_RTL); do \
	    if [ $$source = $$file ]; then rtl="$$rtl $$dir/$$(basename $$file)"; else rtl="$$rtl $$source"; fi; \
	  done; \
	  $(CONTROL_BUILD); \
	  echo "mutant $$n, $$what:"; \
	  $(CONTROL_RUN_ALL); \
	  if [ -z "$$error" ]; then \
	    caught=$$failed; \
	  else \
	    caught=yes; \
	    for run in $$runs; do \
	      log=$$dir/$$run.log; \
	      if grep -q '^BENCH FAIL' $$log && grep -qF "$$error" $$log; then \
	        echo "    $$run: $$(grep -F "$$error" $$log | head -n 1 | sed 's/^ERROR at [^:]*: //')"; \
	      else \
	        echo "    $$run: no BENCH FAIL with \"$$error\""; caught=""; \
	      fi; \
	    done; \
	  fi; \
	  if [ -n "$$caught" ]; then echo "mutant $$n: caught (failed runs:$$failed)"; \
	  else echo "mutant $$n: survived"; survived="$$survived $$n"; fi; \
	done; \
	if [ -n "$$survived" ]; then echo "mutants survived:$$survived (logs in $(CONTROL_DIR)/mutant_N)"; exit 1; fi
