# Project checks of the figures that sign-off does not measure

PYTHON ?= python3

CHECKS := check-reset-xcheck check-scan-flush-bank check-scan-flush-top check-clock-skew check-flat-timing \
    check-ir-drop check-slvt-share check-floorplan-utilization check-reply-latency check-worst-paths

.PHONY: checks check-scan-flush $(CHECKS)

# Every check, then the list of those that failed
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	    echo "checks: $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: every check passed"

# Four-state reset simulation in Icarus
check-reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py

# Chain flush of each level's final netlist
check-scan-flush: check-scan-flush-bank check-scan-flush-top

check-scan-flush-bank:
	THREADS=$(THREADS) $(PYTHON) scripts/scan_flush.py pe_dir_bank

check-scan-flush-top:
	THREADS=$(THREADS) $(PYTHON) scripts/scan_flush.py skagway_pe

# Clock trees and timing of both levels read flat
check-clock-skew:
	$(PYTHON) scripts/clock_tree.py

check-flat-timing:
	$(PYTHON) scripts/flat_timing.py

# IR drop of both levels, summed per rail
check-ir-drop:
	$(PYTHON) scripts/ir_drop_sum.py

# Threshold flavors and floorplan utilization
check-slvt-share:
	$(PYTHON) scripts/slvt_share.py

check-floorplan-utilization:
	$(PYTHON) scripts/floorplan_utilization.py

# Reply slot assertion in the frozen top's sign-off bench runs
check-reply-latency:
	$(PYTHON) scripts/reply_latency.py --run-dir $(TOP)/signoff --top skagway_pe

# Worst setup and hold paths of each mode at the slow and fast corners, and the hold checks on the scan inputs of
# the synchronizer first stages, which must all be checked and met in shift
WORST_PATHS = $(PYTHON) scripts/worst_paths.py --bank-views $(BANK_VIEWS) --sram-libs $(SRAM_LIBS) \
    --openroad $(OPENROAD)

check-worst-paths:
	$(WORST_PATHS) --build $(TOP) --signoff $(TOP)/signoff --out $(TOP)/paths

# Post-freeze RTL change against the frozen commit, outside CI
# Point PROOF_RTL at another folder to try a changed copy of the RTL.
PROOF_RTL ?= rtl
PROOF_WORK ?= $(BUILD)/checks/rtl_change_proof

.PHONY: rtl-change-proof
rtl-change-proof:
	$(PYTHON) scripts/rtl_change_proof.py --rtl-dir $(PROOF_RTL) --work-dir $(PROOF_WORK)

# The same checks on the changed top of the late change
# Its floorplan is the frozen one, and the reset simulation and the reply slot read its patched RTL and bench runs.
ECO_TOP := build/skagway_pe_eco
ECO_FLAT := --top-netlist $(ECO_TOP)/final/6_final.v --top-spef $(ECO_TOP)/final/6_final.spef
CHECKS_ECO := check-eco-reset-xcheck check-eco-scan-flush check-eco-clock-skew check-eco-flat-timing check-eco-ir-drop \
    check-eco-slvt-share check-eco-reply-latency check-eco-worst-paths

.PHONY: checks-eco $(CHECKS_ECO)

checks-eco:
	@failed=""; \
	for check in $(CHECKS_ECO); do \
	    echo "checks: $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: every check of the changed top passed"

check-eco-reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --rtl-dir $(ECO_TOP)/tree/rtl

check-eco-scan-flush:
	THREADS=$(THREADS) $(PYTHON) scripts/scan_flush.py skagway_pe --netlist $(ECO_TOP)/final/6_final.v \
	    --chains build/skagway_pe/scan/chains.txt

check-eco-clock-skew:
	$(PYTHON) scripts/clock_tree.py $(ECO_FLAT) --work build/checks/eco_clock_tree

check-eco-flat-timing:
	$(PYTHON) scripts/flat_timing.py $(ECO_FLAT) --work build/checks/eco_flat_timing \
	    --top-report $(ECO_TOP)/signoff/report.json --top-figures $(ECO_TOP)/final/6_final.figures

check-eco-ir-drop:
	$(PYTHON) scripts/ir_drop_sum.py --top-report $(ECO_TOP)/signoff/report.json

check-eco-slvt-share:
	$(PYTHON) scripts/slvt_share.py --top-netlist $(ECO_TOP)/final/6_final.v

check-eco-reply-latency:
	$(PYTHON) scripts/reply_latency.py --run-dir $(ECO_TOP)/signoff --top skagway_pe_eco

check-eco-worst-paths:
	$(WORST_PATHS) --build $(ECO_TOP) --signoff $(ECO_TOP)/signoff --out $(ECO_TOP)/paths

# The same checks on the metal revision
# The reply slot reads its bench runs, whose review run holds the credit-overrun cases.
METAL_TOP := build/skagway_pe_metal_eco
METAL_FLAT := --top-netlist $(METAL_TOP)/final/6_final.v --top-spef $(METAL_TOP)/final/6_final.spef
CHECKS_METAL := check-metal-base-layers check-metal-reset-xcheck check-metal-scan-flush check-metal-clock-skew check-metal-flat-timing \
    check-metal-ir-drop check-metal-slvt-share check-metal-reply-latency check-metal-worst-paths

.PHONY: checks-metal $(CHECKS_METAL)

checks-metal:
	@failed=""; \
	for check in $(CHECKS_METAL); do \
	    echo "checks: $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi; \
	echo "checks: every check of the metal revision passed"

# Metal-only proof on the GDS: no layer up to and including M1 may differ from the changed top's
check-metal-base-layers:
	$(PYTHON) scripts/gds_metal_diff.py $(ECO_TOP)/final/6_final.gds $(METAL_TOP)/final/6_final.gds

check-metal-reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --rtl-dir $(METAL_TOP)/tree/rtl

check-metal-scan-flush:
	THREADS=$(THREADS) $(PYTHON) scripts/scan_flush.py skagway_pe --netlist $(METAL_TOP)/final/6_final.v \
	    --chains build/skagway_pe/scan/chains.txt

check-metal-clock-skew:
	$(PYTHON) scripts/clock_tree.py $(METAL_FLAT) --work build/checks/metal_clock_tree

check-metal-flat-timing:
	$(PYTHON) scripts/flat_timing.py $(METAL_FLAT) --work build/checks/metal_flat_timing \
	    --top-report $(METAL_TOP)/signoff/report.json --top-figures $(METAL_TOP)/final/6_final.figures

check-metal-ir-drop:
	$(PYTHON) scripts/ir_drop_sum.py --top-report $(METAL_TOP)/signoff/report.json

check-metal-slvt-share:
	$(PYTHON) scripts/slvt_share.py --top-netlist $(METAL_TOP)/final/6_final.v

check-metal-reply-latency:
	$(PYTHON) scripts/reply_latency.py --run-dir $(METAL_TOP)/signoff --top skagway_pe_metal_eco

check-metal-worst-paths:
	$(WORST_PATHS) --build $(METAL_TOP) --signoff $(METAL_TOP)/signoff --out $(METAL_TOP)/paths
