# Skagway-PE build

SHELL := /bin/bash
.DEFAULT_GOAL := all

# thread count, fixed so that runs repeat
THREADS ?= 4

BUILD := build

-include flow/pe_dir_bank.mk
-include flow/skagway_pe.mk
-include scripts/checks.mk

.PHONY: all model reference bench bench-bank ci signoff

all: signoff

# every level to GDS, the sign-off command on each, then the project's own checks
signoff: pe_dir_bank-signoff skagway_pe-signoff
	$(MAKE) --no-print-directory checks

# protocol models, outside CI
model:
	bash model/murphi/check.sh

# reference model tests
reference:
	python3 -m pytest -q tests/test_reference_model.py

# testbench on the RTL through the sign-off command
bench:
	signoff run signoff/skagway_pe.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

# the bank's own sign-off configuration, tested where it stands in the top's bench
bench-bank:
	signoff run signoff/pe_dir_bank.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench-bank

# CI: models, bench, early sign-off of both levels and the top through global placement
ci: reference bench bench-bank pe_dir_bank-early skagway_pe-ci
	@echo "ci: every step passed"
