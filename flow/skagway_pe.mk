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
skagway_pe_STAGE_ENV += PLACE_DENSITY=0.50

# Timing repair, in ps
skagway_pe_STAGE_ENV += SETUP_MARGIN=20 HOLD_MARGIN=15

# Routing and grid
skagway_pe_STAGE_ENV += SIGNAL_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 SUPPLY_LAYERS=M8-M9 ROUTING_ADJUSTMENT=0.15

# Scan, from the routed bank's own segment
BANK_DATABASE := build/pe_dir_bank/final/6_final.odb
skagway_pe_STAGE_ENV += BANK_CHAIN=$(TOP)/scan/bank_chain.txt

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
	$(call stamp,$< flow/common.mk flow/skagway_pe.mk flow/scripts/open.tcl flow/skagway_pe/open.tcl flow/skagway_pe/layer_rc.tcl \
	    flow/skagway_pe/gplace.tcl $(skagway_pe_SDC),$(skagway_pe_STAGE_ENV))

$(TOP)/gplace/3_1_gplace.odb: $(TOP)/gplace/inputs.sha
	$(call top_stage,gplace)

# Placement with timing repair at the slow and fast corners
$(TOP)/place/inputs.sha: $(TOP)/gplace/3_1_gplace.odb FORCE
	$(call stamp,$< flow/common.mk flow/skagway_pe.mk flow/scripts/open.tcl flow/skagway_pe/open.tcl flow/skagway_pe/layer_rc.tcl \
	    flow/skagway_pe/place.tcl flow/skagway_pe/control_trees.tcl $(skagway_pe_SDC),$(skagway_pe_STAGE_ENV))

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

# Bank scan segment, traced from the routed bank
# The bank's database is read by content alone, so that the top never rebuilds the bank.
$(TOP)/scan/bank_chain.sha: FORCE
	$(call stamp,$(BANK_DATABASE) flow/skagway_pe/bank_chain.tcl,)

$(TOP)/scan/bank_chain.txt: $(TOP)/scan/bank_chain.sha
	@env BANK_DATABASE=$(BANK_DATABASE) OUT_FILE=$@ \
	    $(OPENROAD) -no_init -no_splash -exit flow/skagway_pe/bank_chain.tcl > $(TOP)/scan/bank_chain.log 2>&1 \
	    || { tail -20 $(TOP)/scan/bank_chain.log; exit 1; }
	@tail -1 $(TOP)/scan/bank_chain.log

# Scan chains and spare cells on the placed top
TOP_SCRIPTS := flow/common.mk flow/skagway_pe.mk flow/scripts/open.tcl flow/skagway_pe/open.tcl flow/skagway_pe/netlist.tcl \
    flow/skagway_pe/layer_rc.tcl

$(TOP)/dft/inputs.sha: $(TOP)/place/3_place.odb $(TOP)/scan/bank_chain.txt FORCE
	$(call stamp,$< $(TOP)/scan/bank_chain.txt $(TOP_SCRIPTS) flow/skagway_pe/dft.tcl flow/skagway_pe/control_trees.tcl,$(skagway_pe_STAGE_ENV))

$(TOP)/dft/3_3_dft.odb: $(TOP)/dft/inputs.sha
	$(call top_stage,dft)

# Clock trees with timing repair at the slow and fast corners
$(TOP)/cts/inputs.sha: $(TOP)/dft/3_3_dft.odb FORCE
	$(call stamp,$< $(TOP_SCRIPTS) flow/skagway_pe/cts.tcl flow/skagway_pe/reorder.tcl $(skagway_pe_SDC),$(skagway_pe_STAGE_ENV))

$(TOP)/cts/4_cts.odb: $(TOP)/cts/inputs.sha
	$(call top_stage,cts)

# Global routing with timing repair
$(TOP)/groute/inputs.sha: $(TOP)/cts/4_cts.odb FORCE
	$(call stamp,$< $(TOP_SCRIPTS) flow/skagway_pe/groute.tcl $(skagway_pe_SDC),$(skagway_pe_STAGE_ENV))

$(TOP)/groute/5_1_groute.odb: $(TOP)/groute/inputs.sha
	$(call top_stage,groute)

# Detailed routing
$(TOP)/route/inputs.sha: $(TOP)/groute/5_1_groute.odb FORCE
	$(call stamp,$< $(TOP_SCRIPTS) flow/skagway_pe/droute.tcl,$(skagway_pe_STAGE_ENV))

$(TOP)/route/5_2_route.odb: $(TOP)/route/inputs.sha
	$(call top_stage,droute)

# Repair round on the routed database, against its extracted parasitics
# Extraction runs in a session of its own, since it drops the router's patches from the database that it reads.
$(TOP)/eco/inputs.sha: $(TOP)/route/5_2_route.odb FORCE
	$(call stamp,$< $(TOP_SCRIPTS) flow/skagway_pe/eco_extract.tcl flow/skagway_pe/eco.tcl $(skagway_pe_SDC),$(skagway_pe_STAGE_ENV))

$(TOP)/eco/5_3_eco.odb: $(TOP)/eco/inputs.sha
	$(call top_stage,eco_extract)
	$(call top_stage,eco)

# Fill, final netlist, DEF, parasitics and reports
$(TOP)/final/inputs.sha: $(TOP)/eco/5_3_eco.odb FORCE
	$(call stamp,$< $(TOP_SCRIPTS) flow/skagway_pe/final.tcl $(skagway_pe_SDC),$(skagway_pe_STAGE_ENV))

$(TOP)/final/6_final.odb: $(TOP)/final/inputs.sha
	$(call top_stage,final)

# GDS, with the bank's own GDS merged in
BANK_GDS := build/pe_dir_bank/final/6_final.gds

$(TOP)/gds/inputs.sha: $(TOP)/final/6_final.odb FORCE
	$(call stamp,$< $(TOP)/final/6_final.def $(BANK_GDS) $(BANK_LEF) flow/skagway_pe.mk flow/scripts/gds.sh,)

$(TOP)/final/6_final.gds: $(TOP)/gds/inputs.sha
	@echo "flow: skagway_pe gds start $$(date +%H:%M:%S)"
	@env LEVEL=skagway_pe STAGE_DIR=$(TOP)/final KLAYOUT=$(KLAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_LEFS='$(SRAM_LEFS) $(BANK_LEF)' MACRO_GDS='$(BANK_GDS)' \
	    bash flow/scripts/gds.sh > $(TOP)/final/gds.log 2>&1 || { tail -20 $(TOP)/final/gds.log; exit 1; }
	@echo "flow: skagway_pe gds end $$(date +%H:%M:%S)"

# Layout pictures of the placed and the routed top
define layout_image
	@mkdir -p $(@D)
	@python3 "$(FLOW_HOME)/util/generate_klayout_tech.py" --template "$(PLATFORM_DIR)/KLayout/asap7.lyt" \
	    --output $(dir $(1))image.lyt --reference-dir $(dir $(1)) --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach flavor,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) $(SRAM_LEFS) $(BANK_LEF) > /dev/null
	@$(KLAYOUT) -zz -rd in_file=$(1) -rd tech_file=$(dir $(1))image.lyt -rd out_file=$@ -rd width=800 \
	    -r flow/skagway_pe/image.py 2>&1 | grep "^image:"
endef

runs/skagway_pe_placed.png: $(TOP)/dft/3_3_dft.odb flow/skagway_pe/image.py
	$(call layout_image,$(TOP)/dft/3_3_dft.def)

runs/skagway_pe_routed.png: $(TOP)/final/6_final.odb flow/skagway_pe/image.py
	$(call layout_image,$(TOP)/final/6_final.def)

.PHONY: skagway_pe-synth skagway_pe-floorplan skagway_pe-gplace skagway_pe-place skagway_pe-check \
        skagway_pe-dft skagway_pe-cts skagway_pe-groute skagway_pe-route skagway_pe-eco skagway_pe-final \
        skagway_pe-images skagway_pe skagway_pe-signoff skagway_pe-early skagway_pe-ci

skagway_pe-synth: $(TOP)/synth/1_synth.v
skagway_pe-floorplan: $(TOP)/grid/2_3_grid.odb
skagway_pe-gplace: $(TOP)/gplace/3_1_gplace.odb
skagway_pe-place: $(TOP)/place/3_place.odb
skagway_pe-dft: $(TOP)/dft/3_3_dft.odb
skagway_pe-cts: $(TOP)/cts/4_cts.odb
skagway_pe-groute: $(TOP)/groute/5_1_groute.odb
skagway_pe-route: $(TOP)/route/5_2_route.odb
skagway_pe-eco: $(TOP)/eco/5_3_eco.odb
skagway_pe-final: $(TOP)/final/6_final.odb $(TOP)/final/6_final.gds
skagway_pe-images: runs/skagway_pe_placed.png runs/skagway_pe_routed.png
skagway_pe: skagway_pe-final skagway_pe-images
skagway_pe-check: $(TOP)/check/place.passed

# Sign-off of the routed top
skagway_pe-signoff: skagway_pe
	signoff run signoff/skagway_pe.toml --out $(TOP)/signoff

# Early sign-off on the globally placed top
skagway_pe-early: $(TOP)/gplace/3_1_gplace.odb
	signoff run signoff/skagway_pe.toml --early $< --out $(TOP)/signoff-early

# CI: synthesis through global placement on an abstract of the placed bank, the early sign-off and the floorplan targets
skagway_pe-ci:
	@$(MAKE) --no-print-directory skagway_pe-early $(TOP)/check/gplace.passed BANK_VIEWS_FROM=place
