# Skagway-PE top flow

include flow/common.mk

TOP := build/skagway_pe

skagway_pe_RTL := rtl/pe_sync.sv rtl/pe_reset_sync.sv flow/pe_clock_gate.v rtl/pe_sram_pat.sv \
    rtl/pe_sram_queue.sv rtl/pe_ingress.sv rtl/pe_pat.sv rtl/pe_bank_port.sv rtl/pe_action.sv \
    rtl/pe_msg.sv rtl/pe_fwq.sv rtl/pe_apb.sv rtl/skagway_pe.sv
skagway_pe_SDC := constraints/skagway_pe/func.sdc constraints/skagway_pe/shift.sdc

# Bank views
# The top takes the routed bank's views. BANK_VIEWS_FROM=cts or place takes an abstract of that bank database
# instead, so that the top can go ahead before the bank is routed.
BANK_VIEWS_FROM ?= route
ifeq ($(BANK_VIEWS_FROM),route)
export BANK_VIEWS := $(CURDIR)/build/pe_dir_bank/views
BANK_READY := build/pe_dir_bank/views/done
else
export BANK_VIEWS := $(CURDIR)/$(TOP)/bank_$(BANK_VIEWS_FROM)
BANK_READY := $(TOP)/bank_$(BANK_VIEWS_FROM)/pe_dir_bank.lef
BANK_SOURCE := build/pe_dir_bank/$(BANK_VIEWS_FROM)/$(if $(filter cts,$(BANK_VIEWS_FROM)),4_cts,3_place).odb

$(BANK_READY): $(BANK_SOURCE) flow/skagway_pe/bank_abstract.tcl constraints/pe_dir_bank/func.sdc
	@mkdir -p $(@D)
	@for corner in slow fast typical; do \
	    echo "flow: skagway_pe bank abstract $$corner from $<"; \
	    env VIEW_CORNER=$$corner BANK_DATABASE=$< OUT_DIR=$(@D) \
	        $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/skagway_pe/bank_abstract.tcl \
	        > $(@D)/abstract_$$corner.log 2>&1 || { tail -20 $(@D)/abstract_$$corner.log; exit 1; }; \
	done
endif
BANK_LEF := $(BANK_VIEWS)/pe_dir_bank.lef
BANK_STAT := build/pe_dir_bank/synth/synth_stat.txt

# The bank's Liberty is a synthesis input, since it gives the black box its ports
skagway_pe_RTL += $(BANK_VIEWS)/pe_dir_bank_slow.lib
$(TOP)/synth/inputs.sha: $(BANK_READY)

# Settings by stage, read by the stage scripts
# Macros
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
skagway_pe_STAGE_ENV := MACRO_LEFS='$(SRAM_LEFS) $(BANK_LEF)' MACRO_LIBS='$(SRAM_LIBS) $(BANK_VIEWS)/pe_dir_bank_slow.lib' \
    BANK_VIEWS=$(BANK_VIEWS) BANK_STAT=$(BANK_STAT)

# Floorplan
skagway_pe_STAGE_ENV += CORE_UTILIZATION=0.53 ASPECT_RATIO=1.4 MACRO_HALO=1.08

# Placement
skagway_pe_STAGE_ENV += PLACE_DENSITY=0.60

# Timing repair, in ps
skagway_pe_STAGE_ENV += SETUP_MARGIN=20 HOLD_MARGIN=15

# Routing and grid
skagway_pe_STAGE_ENV += SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 SUPPLY_LAYERS=M8-M9

# Run one of the top's own stage scripts in openroad, from the project's root
define top_stage
	@echo "flow: skagway_pe $(1) start $$(date +%H:%M:%S)"
	@mkdir -p $(@D)
	@env LEVEL=skagway_pe BUILD_DIR=$(TOP) STAGE_DIR=$(@D) THREADS=$(THREADS) \
	    SDC_FILES='$(skagway_pe_SDC)' FLOW_SDC=$(firstword $(skagway_pe_SDC)) $(skagway_pe_STAGE_ENV) \
	    $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/skagway_pe/$(1).tcl > $(@D)/$(1).log 2>&1 \
	    || { tail -20 $(@D)/$(1).log; exit 1; }
	@echo "flow: skagway_pe $(1) end $$(date +%H:%M:%S)"
endef

# Floorplan stamp
# The outline follows the bank's synthesized area and abstract too, so their content joins the netlist's.
$(TOP)/floorplan/inputs.sha: $(TOP)/synth/1_synth.v $(BANK_READY) $(BANK_STAT) FORCE
	$(call stamp,$(TOP)/synth/1_synth.v $(BANK_LEF) $(BANK_STAT) flow/common.mk flow/skagway_pe.mk \
	    flow/scripts/open.tcl flow/scripts/floorplan.tcl flow/skagway_pe/floorplan.tcl,$(skagway_pe_STAGE_ENV))

# Global placement, with the flow's own gates
$(TOP)/gplace/inputs.sha: $(TOP)/scan/2_4_scan.odb FORCE
	$(call stamp,$< flow/common.mk flow/skagway_pe.mk flow/scripts/open.tcl flow/skagway_pe/open.tcl \
	    flow/skagway_pe/gplace.tcl $(skagway_pe_SDC),$(skagway_pe_STAGE_ENV))

$(TOP)/gplace/3_1_gplace.odb: $(TOP)/gplace/inputs.sha
	$(call top_stage,gplace)

# Placement with timing repair at the slow and fast corners
$(TOP)/place/inputs.sha: $(TOP)/gplace/3_1_gplace.odb FORCE
	$(call stamp,$< flow/common.mk flow/skagway_pe.mk flow/scripts/open.tcl flow/skagway_pe/open.tcl \
	    flow/skagway_pe/place.tcl $(skagway_pe_SDC),$(skagway_pe_STAGE_ENV))

$(TOP)/place/3_place.odb: $(TOP)/place/inputs.sha
	$(call top_stage,place)

# Floorplan and scan targets, held to a placed database
define check_targets
	@mkdir -p $(@D)
	@env BUILD_DIR=$(TOP) DATABASE=$< $(skagway_pe_STAGE_ENV) \
	    $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/skagway_pe/check.tcl > $(@D)/$(1).log 2>&1; \
	    grep "^check:" $(@D)/$(1).log; grep -q "^check: passed" $(@D)/$(1).log
	@touch $@
endef

$(TOP)/check/gplace.passed: $(TOP)/gplace/3_1_gplace.odb flow/skagway_pe/check.tcl
	$(call check_targets,gplace)

$(TOP)/check/place.passed: $(TOP)/place/3_place.odb flow/skagway_pe/check.tcl
	$(call check_targets,place)

.PHONY: skagway_pe-synth skagway_pe-floorplan skagway_pe-gplace skagway_pe-place skagway_pe-check \
        skagway_pe-early skagway_pe-ci

skagway_pe-synth: $(TOP)/synth/1_synth.v
skagway_pe-floorplan: $(TOP)/grid/2_3_grid.odb
skagway_pe-gplace: $(TOP)/gplace/3_1_gplace.odb
skagway_pe-place: $(TOP)/place/3_place.odb
skagway_pe-check: $(TOP)/check/place.passed

# Early sign-off on the globally placed top
skagway_pe-early: $(TOP)/gplace/3_1_gplace.odb
	signoff run signoff/skagway_pe.toml --early $< --out $(TOP)/signoff-early

# CI: synthesis through global placement on an abstract of the placed bank, the early sign-off and the floorplan targets
skagway_pe-ci:
	@$(MAKE) --no-print-directory skagway_pe-early $(TOP)/check/gplace.passed BANK_VIEWS_FROM=place
