# Longyan-WDD build. Tool names and their options live in tools/tools.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 8

-include tools/tools.mk
-include tb/bench.mk
-include flow/flow.mk
-include model/murphi/model.mk

SIGNOFF ?= signoff
CONFIG := signoff/wdd.toml

.PHONY: help ci signoff signoff-function early check-floorplan model-test

help:
	@echo "targets: bench synth equiv floorplan place ci signoff model model-test"

# reference model self-test
model-test:
	python3 -m unittest model.model_test

# sign-off of the sources alone
signoff-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function

early: place
	$(SIGNOFF) run $(CONFIG) --early build/pnr/2_place.def --out build/signoff/early

check-floorplan: place
	python3 scripts/check_floorplan.py --start build/pnr/1_3_scan.def build/pnr/2_place.def

ci: model-test signoff-function place equiv early check-floorplan

signoff:
	$(SIGNOFF) run $(CONFIG) --out build/signoff/wdd
