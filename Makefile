# Skagway-PE build

SHELL := /bin/bash
.DEFAULT_GOAL := all

# thread count, fixed so that runs repeat
THREADS ?= 4

# Every level's stages run at the thread count that its recorded runs used, whatever the command line says
# The top's detailed routing, repair round and final stage take twelve, since the router is most of the top's time.
build/pe_dir_bank/%: override THREADS = 4
build/skagway_pe/%: override THREADS = 8
build/skagway_pe/route/%: override THREADS = 12
build/skagway_pe/eco/%: override THREADS = 12
build/skagway_pe/final/%: override THREADS = 12

BUILD := build

-include flow/pe_dir_bank.mk
-include flow/skagway_pe.mk
-include scripts/checks.mk

.PHONY: all model reference bench bench-bank bench-sweep ci signoff handoff

all: signoff

# both levels to GDS, the sign-off command on each, then the project's own checks, which run in full before
# the make fails on any of them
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

# hand-off views for chip integration
include flow/handoff.mk

# Layout picture of the routed bank
runs/pe_dir_bank_routed.png: build/pe_dir_bank/final/6_final.odb flow/skagway_pe/image.py
	@python3 "$(FLOW_HOME)/util/generate_klayout_tech.py" --template "$(PLATFORM_DIR)/KLayout/asap7.lyt" \
	    --output build/pe_dir_bank/final/image.lyt --reference-dir build/pe_dir_bank/final/ \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach flavor,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(pe_dir_bank_MACRO_LEFS) > /dev/null
	@$(KLAYOUT) -zz -rd in_file=build/pe_dir_bank/final/6_final.def -rd tech_file=build/pe_dir_bank/final/image.lyt \
	    -rd out_file=$@ -rd width=800 -r flow/skagway_pe/image.py 2>&1 | grep "^image:"
