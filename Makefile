# Skagway-PE build

SHELL := /bin/bash
.DEFAULT_GOAL := all

# thread count, fixed so that runs repeat
THREADS ?= 4

# Every level's stages run at the thread count that its recorded runs used, whatever the command line says
build/pe_dir_bank/%: override THREADS = 4
build/skagway_pe/%: override THREADS = 8

BUILD := build

-include flow/pe_dir_bank.mk
-include flow/skagway_pe.mk
-include scripts/checks.mk

.PHONY: all model reference bench bench-bank bench-sweep ci signoff handoff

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

# random and stress runs over seeds 1 to 150, outside CI; the misses are listed in the design review
bench-sweep:
	THREADS=$(THREADS) python3 scripts/seed_sweep.py

# CI: models, bench, early sign-off of both levels and the top through global placement
ci: reference bench bench-bank pe_dir_bank-early skagway_pe-ci
	@echo "ci: every step passed"

# hand-off views of the top for chip integration
HANDOFF := $(BUILD)/handoff

handoff: skagway_pe build/skagway_pe/views/done pe_dir_bank
	mkdir -p $(HANDOFF)
	cp build/skagway_pe/final/6_final.gds $(HANDOFF)/skagway_pe.gds
	cp build/skagway_pe/views/skagway_pe.lef $(HANDOFF)/skagway_pe.lef
	for corner in slow typical fast; do cp build/skagway_pe/views/skagway_pe_$$corner.lib $(HANDOFF)/; done
	cp build/skagway_pe/final/6_final.v $(HANDOFF)/skagway_pe.v
	cp build/pe_dir_bank/final/6_final.v $(HANDOFF)/pe_dir_bank.v
	cp build/skagway_pe/final/6_final.spef $(HANDOFF)/skagway_pe.spef
	cp build/pe_dir_bank/final/6_final.spef $(HANDOFF)/pe_dir_bank.spef
	cp constraints/skagway_pe/func.sdc constraints/skagway_pe/shift.sdc $(HANDOFF)/
	@echo "handoff: views in $(HANDOFF)"
