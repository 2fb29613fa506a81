# Flow stages shared by every level

ifndef FLOW_COMMON_INCLUDED
FLOW_COMMON_INCLUDED := 1

THREADS ?= 4
OPENROAD ?= openroad
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# The platform's config.mk overwrites DONT_USE_CELLS, so the list goes on make's command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE
FORCE:

# Rewrite a stamp only when the content of its inputs or settings changes
# A stage depends on its stamp, so file dates alone never start it again. Paths are written relative to
# the checkout, so that a build folder taken to a checkout at another path keeps its stamps. A missing input
# stops the build.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.sums || { rm -f $@.sums; echo "stamp: an input of $@ is missing" >&2; exit 1; }
	@{ cat $@.sums; echo '$(2)'; } | sed 's|$(CURDIR)/||g' > $@.next; rm $@.sums
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "stamp: $@ changed"; fi
endef

# Run one stage script in openroad, from the project's root
# $(1): script, $(2): extra environment, $(3): log name
define openroad_stage
	@echo "flow: $* $(or $(3),$(1)) start $$(date +%H:%M:%S)"
	@env LEVEL=$* BUILD_DIR=build/$* STAGE_DIR=$(@D) THREADS=$(THREADS) \
	    SDC_FILES='$($*_SDC)' FLOW_SDC=$(firstword $($*_SDC)) \
	    $($*_STAGE_ENV) $(2) \
	    $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit \
	    flow/scripts/$(1).tcl > $(@D)/$(or $(3),$(1)).log 2>&1 \
	    || { tail -20 $(@D)/$(or $(3),$(1)).log; exit 1; }
	@echo "flow: $* $(or $(3),$(1)) end $$(date +%H:%M:%S)"
endef

STAGE_SCRIPTS = flow/common.mk flow/$*.mk flow/scripts/open.tcl

# Synthesis through OpenROAD-flow-scripts
build/%/synth/inputs.sha: FORCE
	$(call stamp,$($*_RTL) $(firstword $($*_SDC)) flow/$*/config.mk flow/synthesis.mk flow/common.mk,$(DONT_USE_CELLS))

build/%/synth/1_synth.v: build/%/synth/inputs.sha
	@echo "flow: $* synth start $$(date +%H:%M:%S)"
	@rm -rf build/$*/synth/orfs
	@env MAKEFLAGS= $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	    DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk PROJECT_ROOT=$(CURDIR) \
	    WORK_HOME=$(CURDIR)/build/$*/synth/orfs NUM_CORES=$(THREADS) \
	    DONT_USE_CELLS='$(DONT_USE_CELLS)' SKIP_REPORT_METRICS=1 \
	    synth > build/$*/synth/synth.log 2>&1 || { tail -20 build/$*/synth/synth.log; exit 1; }
	@cp build/$*/synth/orfs/reports/asap7/$*/base/synth_stat.txt build/$*/synth/synth_stat.txt
	@cp build/$*/synth/orfs/results/asap7/$*/base/1_2_yosys.v $@
	@echo "flow: $* synth end $$(date +%H:%M:%S)"

# Floorplan: outline, rows, tracks, macros and taps
build/%/floorplan/inputs.sha: build/%/synth/1_synth.v FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) flow/scripts/floorplan.tcl flow/$*/floorplan.tcl,$($*_STAGE_ENV))

build/%/floorplan/2_1_floorplan.odb: build/%/floorplan/inputs.sha
	$(call openroad_stage,floorplan)

# Pins
build/%/pins/inputs.sha: build/%/floorplan/2_1_floorplan.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) flow/scripts/pins.tcl flow/$*/pins.tcl,$($*_STAGE_ENV))

build/%/pins/2_2_pins.odb: build/%/pins/inputs.sha
	$(call openroad_stage,pins)

# Power grid
build/%/grid/inputs.sha: build/%/pins/2_2_pins.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) flow/scripts/grid.tcl flow/$*/grid.tcl,$($*_STAGE_ENV))

build/%/grid/2_3_grid.odb: build/%/grid/inputs.sha
	$(call openroad_stage,grid)

# Scan flop swap
build/%/scan/inputs.sha: build/%/grid/2_3_grid.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) flow/scripts/scan.tcl,$($*_STAGE_ENV))

build/%/scan/2_4_scan.odb: build/%/scan/inputs.sha
	$(call openroad_stage,scan)

# Placement with timing repair
build/%/place/inputs.sha: build/%/scan/2_4_scan.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $($*_SDC) flow/scripts/place.tcl flow/scripts/stitch.tcl,$($*_STAGE_ENV))

build/%/place/3_place.odb: build/%/place/inputs.sha
	$(call openroad_stage,place)

# Clock tree with timing repair
build/%/cts/inputs.sha: build/%/place/3_place.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $($*_SDC) flow/scripts/cts.tcl,$($*_STAGE_ENV))

build/%/cts/4_cts.odb: build/%/cts/inputs.sha
	$(call openroad_stage,cts)

# Global and detailed routing
build/%/route/inputs.sha: build/%/cts/4_cts.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $($*_SDC) flow/scripts/route.tcl,$($*_STAGE_ENV))

build/%/route/5_route.odb: build/%/route/inputs.sha
	$(call openroad_stage,route)

# Fill, final netlist, DEF and reports
build/%/final/inputs.sha: build/%/route/5_route.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $($*_SDC) flow/scripts/final.tcl,$($*_STAGE_ENV))

build/%/final/6_final.odb: build/%/final/inputs.sha
	$(call openroad_stage,final)

# GDS from the final DEF, merged with the cells' GDS
build/%/gds/inputs.sha: build/%/final/6_final.odb FORCE
	$(call stamp,$< build/$*/final/6_final.def flow/common.mk flow/$*.mk flow/scripts/gds.sh,$($*_MACRO_LEFS) $($*_MACRO_GDS))

build/%/final/6_final.gds: build/%/gds/inputs.sha
	@echo "flow: $* gds start $$(date +%H:%M:%S)"
	@env LEVEL=$* STAGE_DIR=build/$*/final KLAYOUT=$(KLAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_LEFS='$($*_MACRO_LEFS)' MACRO_GDS='$($*_MACRO_GDS)' \
	    bash flow/scripts/gds.sh > build/$*/final/gds.log 2>&1 || { tail -20 build/$*/final/gds.log; exit 1; }
	@echo "flow: $* gds end $$(date +%H:%M:%S)"

# Abstract views: LEF, and Liberty from one corner per session
build/%/views/inputs.sha: build/%/final/6_final.odb FORCE
	$(call stamp,$< $(STAGE_SCRIPTS) $($*_SDC) flow/scripts/views.tcl,$($*_STAGE_ENV))

build/%/views/done: build/%/views/inputs.sha
	$(call openroad_stage,views,VIEW_CORNER=slow,views_slow)
	$(call openroad_stage,views,VIEW_CORNER=fast,views_fast)
	$(call openroad_stage,views,VIEW_CORNER=typical,views_typical)
	@touch $@

endif
