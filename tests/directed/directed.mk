# Directed runs beside the locked bench, run from the project root

DIRECTED_DIR ?= build/directed
DIRECTED_TIMEOUT ?= 60
DIRECTED_LAGS ?= 1 2
DIRECTED_LAG_RUNS ?= workload random
DIRECTED_LATENCY_LIMIT ?= 6
# Builds take three jobs, one fewer than the locked bench, to share the machine
DIRECTED_FLAGS := $(subst -j 4,-j 3,$(BENCH_VERILATOR_FLAGS))

DIRECTED_LAG_FILES := $(BENCH_FILES) tests/directed/wdd_beat_check.sv tests/directed/wdd_lag.sv
DIRECTED_LATENCY_FILES := $(BENCH_MODELS) $(BENCH_RTL) tests/directed/wdd_beat_check.sv \
  tests/directed/wdd_latency_tb.sv

DIRECTED_LAG := $(DIRECTED_DIR)/lag/wdd_lag
DIRECTED_LATENCY := $(DIRECTED_DIR)/latency/wdd_latency_tb

.PHONY: directed directed-negative

$(DIRECTED_LAG): $(DIRECTED_LAG_FILES) design.json
	mkdir -p $(DIRECTED_DIR)
	$(VERILATOR) $(DIRECTED_FLAGS) --top-module wdd_lag -Mdir $(DIRECTED_DIR)/lag -o wdd_lag \
	  $(DIRECTED_LAG_FILES) > $(DIRECTED_DIR)/lag.log 2>&1 \
	  || { grep -A4 '%Error' $(DIRECTED_DIR)/lag.log | head -n 40; exit 1; }

$(DIRECTED_LATENCY): $(DIRECTED_LATENCY_FILES) design.json
	mkdir -p $(DIRECTED_DIR)
	$(VERILATOR) $(DIRECTED_FLAGS) --top-module wdd_latency_tb -Mdir $(DIRECTED_DIR)/latency -o wdd_latency_tb \
	  $(DIRECTED_LATENCY_FILES) > $(DIRECTED_DIR)/latency.log 2>&1 \
	  || { grep -A4 '%Error' $(DIRECTED_DIR)/latency.log | head -n 40; exit 1; }

# Figures of interest, shortened for the table
DIRECTED_FIGURES = awk '$$1 == "FIGURE" && $$2 ~ /_milli$$/ && $$2 != "isolation_milli" { \
  name = $$2; sub(/_milli$$/, "", name); sub(/^isolation_/, "iso_", name); sub(/^random_/, "rnd_", name); \
  printf " %s %s", name, $$3 }'

# Lag 0 leaves the bench's own W timing alone, so every locked run goes through with the beat
# checker bound. A lag run passes only with BENCH PASS from the bench followed by LAG PASS from
# the wrapper. A bench failure ends in $fatal, which skips the wrapper's verdict.
directed: $(DIRECTED_LAG) $(DIRECTED_LATENCY)
	@failed=""; \
	printf '%-16s %3s  %-6s %s\n' run lag result figures; \
	for lag in 0 $(DIRECTED_LAGS); do \
	  if [ $$lag = 0 ]; then runs="$(BENCH_RUNS)"; else runs="$(DIRECTED_LAG_RUNS)"; fi; \
	  for run in $$runs; do \
	    log=$(DIRECTED_DIR)/$${run}_lag$$lag.log; \
	    timeout $(DIRECTED_TIMEOUT) $(DIRECTED_LAG) +verilator+quiet +test=$$run +w_lag=$$lag > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if grep -qx 'BENCH PASS' $$log && [ "$$last" = "LAG PASS" ]; then result=PASS; \
	    else result=FAIL; failed="$$failed $$run/lag$$lag"; fi; \
	    printf '%-16s %3d  %-6s%s\n' $$run $$lag $$result "$$($(DIRECTED_FIGURES) $$log)"; \
	  done; \
	done; \
	log=$(DIRECTED_DIR)/latency.run.log; \
	timeout $(DIRECTED_TIMEOUT) $(DIRECTED_LATENCY) +verilator+quiet +latency_limit=$(DIRECTED_LATENCY_LIMIT) \
	  > $$log 2>&1; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ "$$last" = "LATENCY PASS" ]; then result=PASS; else result=FAIL; failed="$$failed latency"; fi; \
	awk -v result=$$result -v limit=$(DIRECTED_LATENCY_LIMIT) ' \
	  BEGIN { offset["W before AW"] = -2; offset["W with AW"] = 0; offset["W 1 after AW"] = 1; offset["W 2 after AW"] = 2 } \
	  /^LATENCY W .*, beat [01]:/ { \
	    split($$0, part, ", beat "); name = substr(part[1], 9); beat = substr(part[2], 1, 1); \
	    match($$0, /worst -?[0-9]+/); worst[name, beat] = substr($$0, RSTART + 6, RLENGTH - 6); \
	    match($$0, /: [0-9]+ lines/); lines[name] = substr($$0, RSTART + 2, RLENGTH - 8); seen[name] = 1 } \
	  END { for (name in offset) { \
	    shown = (name in seen) ? sprintf("beat 0 worst %s, beat 1 worst %s, %s lines, limit %d", \
	      worst[name, 0], worst[name, 1], lines[name], limit) : "no lines"; \
	    printf "%-16s %3d  %-6s %s (%s)\n", "latency", offset[name], result, shown, name } }' $$log | sort -k2,2n; \
	if [ -n "$$failed" ]; then echo "failed runs:$$failed (logs in $(DIRECTED_DIR))"; exit 1; fi

# Each case must end in the bench's own FAIL verdict with the error it was built to provoke. A run
# that crashes, times out or passes leaves no such pair, and the target fails.
directed-negative: $(DIRECTED_LAG) $(DIRECTED_LATENCY)
	@failed=""; \
	check() { \
	  name=$$1; verdict=$$2; error=$$3; shift 3; log=$(DIRECTED_DIR)/negative_$$name.log; \
	  timeout $(DIRECTED_TIMEOUT) "$$@" +verilator+quiet > $$log 2>&1; status=$$?; \
	  if grep -q "^$$verdict FAIL" $$log && grep -q "$$error" $$log; then result="FAILS as it should"; \
	  else result="did not fail (exit $$status, last line: $$(grep -v '^- ' $$log | tail -n 1))"; failed="$$failed $$name"; fi; \
	  printf '%-24s %s\n' $$name "$$result"; \
	}; \
	check hold1_lag2 LAG 'taken 1 cycles after its AW, lag is 2' $(DIRECTED_LAG) +test=workload +w_lag=2 +w_hold=1; \
	check hold0_lag1 LAG 'cycles after its AW, lag is 1' $(DIRECTED_LAG) +test=random +w_lag=1 +w_hold=0; \
	check latency_limit3 LATENCY 'later handshake, limit 3' $(DIRECTED_LATENCY) +latency_limit=3; \
	check drop_w_valid LATENCY 'W dropped or changed before wready' $(DIRECTED_LATENCY) \
	  +latency_limit=$(DIRECTED_LATENCY_LIMIT) +drop_w_valid; \
	check no_limit LATENCY 'no +latency_limit given' $(DIRECTED_LATENCY); \
	if [ -n "$$failed" ]; then echo "negative cases that did not fail:$$failed (logs in $(DIRECTED_DIR))"; exit 1; fi
