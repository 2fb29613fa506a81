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
