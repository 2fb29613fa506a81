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
TOP_VIEWS := build/skagway_pe/views

# The top's views, one corner a session, each timed on the bank's view of the same corner
# The flow's macro list names the bank's slow view alone, so each session gets its own list.
$(TOP_VIEWS)/inputs.sha: build/skagway_pe/final/6_final.odb FORCE
	$(call stamp,$< build/skagway_pe/final/6_final.spef flow/scripts/open.tcl flow/scripts/views.tcl \
	    $(skagway_pe_SDC) $(foreach corner,slow fast typical,$(BANK_VIEWS)/pe_dir_bank_$(corner).lib),$(skagway_pe_STAGE_ENV))

$(TOP_VIEWS)/done: $(TOP_VIEWS)/inputs.sha
	@for corner in slow fast typical; do \
	    echo "flow: skagway_pe views $$corner start $$(date +%H:%M:%S)"; \
	    env LEVEL=skagway_pe BUILD_DIR=build/skagway_pe STAGE_DIR=$(TOP_VIEWS) VIEW_CORNER=$$corner \
	        FLOW_SDC=$(firstword $(skagway_pe_SDC)) $(skagway_pe_STAGE_ENV) \
	        MACRO_LIBS="$(SRAM_LIBS) $(BANK_VIEWS)/pe_dir_bank_$$corner.lib" \
	        $(OPENROAD) -threads 8 -no_init -no_splash -exit flow/scripts/views.tcl > $(TOP_VIEWS)/views_$$corner.log 2>&1 \
	        || { tail -20 $(TOP_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	@touch $@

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

# Layout picture of the routed bank
runs/pe_dir_bank_routed.png: build/pe_dir_bank/final/6_final.odb flow/skagway_pe/image.py
	@python3 "$(FLOW_HOME)/util/generate_klayout_tech.py" --template "$(PLATFORM_DIR)/KLayout/asap7.lyt" \
	    --output build/pe_dir_bank/final/image.lyt --reference-dir build/pe_dir_bank/final/ \
	    --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach flavor,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(pe_dir_bank_MACRO_LEFS) > /dev/null
	@$(KLAYOUT) -zz -rd in_file=build/pe_dir_bank/final/6_final.def -rd tech_file=build/pe_dir_bank/final/image.lyt \
	    -rd out_file=$@ -rd width=800 -r flow/skagway_pe/image.py 2>&1 | grep "^image:"
