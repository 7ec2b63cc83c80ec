# Liberty models of the block against flat timing at its ports

MODEL_CHECK_DIR ?= build/model-check$(GRADE_SUFFIX)
MODEL_CHECK_VIEWS ?= $(or $(LAYOUT_VIEWS),$(VIEWS_DIR),build/views)
MODEL_CHECK_JOBS ?= 6
MODEL_CHECK_TIMEOUT ?= 1200
MODEL_CHECK_FLOW_HOME := $(or $(FLOW_HOME),/opt/orfs/flow)
MODEL_CHECK_PAIRS ?= $(foreach mode,func shift capture,$(foreach corner,slow fast,$(mode)_$(corner)))

# The corner of the Liberty model that is judged, by default that of the
# flat session. The negative check sets it to the other corner.
MODEL_CHECK_LIB_CORNER ?=

.PHONY: check-model check-model-negative model-check-pairs $(addprefix model-check-,$(MODEL_CHECK_PAIRS))

# Every pair leaves a verdict in its own file, so that a failed or missing
# session is seen in the table and no pair stops the others.
check-model:
	@rm -rf $(MODEL_CHECK_DIR)
	@mkdir -p $(MODEL_CHECK_DIR)
	@$(MAKE) --no-print-directory -j $(MODEL_CHECK_JOBS) model-check-pairs MODEL_CHECK_DIR=$(MODEL_CHECK_DIR)
	@status=0; \
	for pair in $(MODEL_CHECK_PAIRS); do \
	  file=$(MODEL_CHECK_DIR)/$$pair.txt; \
	  if [ ! -s $$file ]; then echo "$$pair: no verdict"; status=1; continue; fi; \
	  cat $$file; echo; \
	  tail -n 1 $$file | grep -q ': pass$$' || status=1; \
	done > $(MODEL_CHECK_DIR)/model_check.txt; \
	cat $(MODEL_CHECK_DIR)/model_check.txt; \
	if [ $$status -ne 0 ]; then echo "check-model: FAIL ($(MODEL_CHECK_DIR)/model_check.txt)"; exit 1; fi; \
	echo "check-model: pass"

model-check-pairs: $(addprefix model-check-,$(MODEL_CHECK_PAIRS))

# One corner a session, single-threaded, so that six run side by side
$(addprefix model-check-,$(MODEL_CHECK_PAIRS)): model-check-%:
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	lib_corner=$(or $(MODEL_CHECK_LIB_CORNER),$$corner); \
	flat=$(MODEL_CHECK_DIR)/flat_$*.tsv; log=$(MODEL_CHECK_DIR)/flat_$*.log; \
	verdict=$(MODEL_CHECK_DIR)/$*.txt; \
	rm -f $$flat $$verdict; \
	echo "flat timing $$mode $$corner"; \
	MODEL_MODE=$$mode MODEL_CORNER=$$corner MODEL_NETLIST=$(MODEL_CHECK_VIEWS)/wdd.v \
	  MODEL_SPEF=$(MODEL_CHECK_VIEWS)/wdd_$$corner.spef MODEL_SDC=$(MODEL_CHECK_VIEWS)/sdc/wdd_$$mode.sdc \
	  MODEL_OUT=$$flat PNR_THREADS=1 FLOW_HOME=$(MODEL_CHECK_FLOW_HOME) \
	  timeout $(MODEL_CHECK_TIMEOUT) $(PNR) scripts/model_check.tcl < /dev/null > $$log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || [ ! -s $$flat ]; then \
	  { tail -n 10 $$log; echo "$$mode $$corner: FAIL (timing session ended with $$status)"; } > $$verdict; \
	  exit 0; \
	fi; \
	python3 scripts/model_check.py --liberty $(MODEL_CHECK_VIEWS)/wdd_$${mode}_$$lib_corner.lib \
	  --flat $$flat --sdc-dir $(MODEL_CHECK_VIEWS)/sdc --mode $$mode --corner $$corner \
	  --model-corner $$lib_corner --details $(MODEL_CHECK_DIR)/arcs_$*.tsv > $$verdict 2>&1 \
	  || { tail -n 1 $$verdict | grep -q ': FAIL$$' || echo "$$mode $$corner: FAIL (judge stopped)" >> $$verdict; }

# The fast model against slow flat timing must fail
check-model-negative:
	@if $(MAKE) --no-print-directory check-model MODEL_CHECK_DIR=build/model-check-neg \
	    MODEL_CHECK_PAIRS=func_slow MODEL_CHECK_LIB_CORNER=fast > /dev/null 2>&1; then \
	  echo "check-model-negative: FAIL (the fast model passed against slow timing)"; exit 1; \
	fi
	@cat build/model-check-neg/model_check.txt
	@grep -q '^func slow: FAIL$$' build/model-check-neg/func_slow.txt \
	  || { echo "check-model-negative: FAIL (no verdict from the judge)"; exit 1; }
	@echo "check-model-negative: the fast model fails against slow timing"
	@# Flat timing without its false-path arcs: the model's arcs from
	@# test_mode to the reset gates must then fail as having no flat path
	@grep -v 'false_path$$' build/model-check-neg/flat_func_slow.tsv > build/model-check-neg/flat_no_false.tsv
	@test $$(grep -c 'false_path$$' build/model-check-neg/flat_func_slow.tsv) -gt 0 \
	  || { echo "check-model-negative: FAIL (flat timing found no false-path arcs)"; exit 1; }
	@if python3 scripts/model_check.py --liberty $(MODEL_CHECK_VIEWS)/wdd_func_slow.lib \
	    --flat build/model-check-neg/flat_no_false.tsv --sdc-dir $(MODEL_CHECK_VIEWS)/sdc \
	    --mode func --corner slow > build/model-check-neg/no_false.txt 2>&1; then \
	  echo "check-model-negative: FAIL (model arcs without flat paths passed)"; exit 1; \
	fi
	@grep -E '^(in|pc|csr) +through_max .* FAIL$$' build/model-check-neg/no_false.txt \
	  || { echo "check-model-negative: FAIL (no through-arc verdict from the judge)"; exit 1; }
	@echo "check-model-negative: pass (the fast model fails against slow timing, and arcs without flat paths fail)"
