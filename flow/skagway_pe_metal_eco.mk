# Skagway-PE metal revision: the credit-overrun guard on the changed top, from its spare cells alone

METAL := build/skagway_pe_metal_eco
METAL_TREE := $(METAL)/tree
METAL_PATCHES := $(ECO_PATCHES) eco/guard_rtl.patch eco/guard_tb.patch

# Copy of the RTL and the bench with the late rule's patches, then the guard's
# The frozen and late-change files stay as they are, so that make still rebuilds both of those databases.
$(METAL_TREE)/inputs.sha: FORCE
	$(call stamp,$(wildcard rtl/*.sv rtl/macros/*.sv) tb/skagway_pe_tb.sv tb/skagway_pe_tb_pkg.sv design.json $(METAL_PATCHES),)

$(METAL_TREE)/design.json: $(METAL_TREE)/inputs.sha
	@echo "flow: skagway_pe_metal_eco tree start $$(date +%H:%M:%S)"
	@rm -rf $(METAL_TREE)/rtl $(METAL_TREE)/tb
	@mkdir -p $(METAL_TREE)
	@cp -rL rtl tb design.json $(METAL_TREE)/
	@for patch in $(METAL_PATCHES); do patch -s -d $(METAL_TREE) -p1 < $$patch || exit 1; done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); t = sys.argv[2]; \
	    d["files"] = [t + "/" + f for f in d["files"]]; d["bench"]["files"] = [t + "/" + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(METAL_TREE)
	@echo "flow: skagway_pe_metal_eco tree end $$(date +%H:%M:%S)"

# Synthesis of the doubly patched RTL, with the top's settings
skagway_pe_metal_eco_RTL := $(patsubst rtl/%,$(METAL_TREE)/rtl/%,$(skagway_pe_RTL))
skagway_pe_metal_eco_SDC := $(skagway_pe_SDC)
$(METAL)/synth/inputs.sha: $(METAL_TREE)/design.json flow/skagway_pe_metal_eco/config.mk

# Changed cones against the changed top's own netlist, mapped onto the spares' functions
# The changed top's final netlist holds the late change's gates, and its names are the database's. Its clock pins
# hang on the built trees and its scan outputs on the chains, which the RTL's netlist lacks, so neither is compared.
SPARE_LIBS := $(foreach group,SIMPLE_RVT_TT_nldm_211120.lib.gz INVBUF_RVT_TT_nldm_220122.lib.gz AO_RVT_TT_nldm_211120.lib.gz \
    OA_RVT_TT_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))

$(METAL)/plan/inputs.sha: $(ECO)/final/6_final.odb $(METAL)/synth/1_synth.v FORCE
	$(call stamp,$(ECO)/final/6_final.v $(METAL)/synth/1_synth.v scripts/eco_cones.py scripts/eco_spare_map.py scripts/netlist.py,)

$(METAL)/plan/spares.json: $(METAL)/plan/inputs.sha
	@echo "flow: skagway_pe_metal_eco plan start $$(date +%H:%M:%S)"
	@mkdir -p $(@D)
	@python3 scripts/eco_cones.py --frozen $(ECO)/final/6_final.v --patched $(METAL)/synth/1_synth.v \
	    --liberty $(wildcard $(PLATFORM_DIR)/lib/NLDM/*_TT_*.lib*) $(SRAM_LIBS) $(BANK_VIEWS)/pe_dir_bank_slow.lib \
	    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    --skip-pins CLK clk rclk wclk --skip-ports 'scan_out*' --out $(@D)/cones.json > $(@D)/plan.log 2>&1 || { tail -20 $(@D)/plan.log; exit 1; }
	@python3 scripts/eco_spare_map.py --plan $(@D)/cones.json --liberty $(wildcard $(PLATFORM_DIR)/lib/NLDM/*_TT_*.lib*) \
	    --out $@ >> $(@D)/plan.log 2>&1 || { tail -20 $(@D)/plan.log; exit 1; }
	@grep "changed sink pins\|spare gates" $(@D)/plan.log
	@echo "flow: skagway_pe_metal_eco plan end $$(date +%H:%M:%S)"

# The guard on the changed top's routed database: spares rewired, changed nets routed again
$(METAL)/eco/inputs.sha: $(ECO)/final/6_final.odb $(METAL)/plan/spares.json FORCE
	$(call stamp,$(ECO)/final/6_final.odb $(ECO)/final/6_final.spef $(METAL)/plan/spares.tcl $(TOP_SCRIPTS) \
	    flow/skagway_pe/metal_eco.tcl flow/skagway_pe/eco_route.tcl $(skagway_pe_SDC),$(skagway_pe_STAGE_ENV) $(METAL_STAGE_ENV))

# Attempts of the detailed router, each after a stop on an unchanged net's pin, and when the stranded nets join
METAL_STAGE_ENV := ROUTER_ATTEMPTS=4 STRANDED=after

$(METAL)/eco/5_3_eco.odb: $(METAL)/eco/inputs.sha
	@echo "flow: skagway_pe_metal_eco change start $$(date +%H:%M:%S)"
	@mkdir -p $(@D)
	@env LEVEL=skagway_pe BUILD_DIR=$(ECO) STAGE_DIR=$(@D) THREADS=$(THREADS) ECO_PLAN=$(METAL)/plan/spares.tcl \
	    SDC_FILES='$(skagway_pe_SDC)' FLOW_SDC=$(firstword $(skagway_pe_SDC)) $(skagway_pe_STAGE_ENV) $(METAL_STAGE_ENV) \
	    $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/skagway_pe/metal_eco.tcl > $(@D)/metal_eco.log 2>&1 \
	    || { tail -20 $(@D)/metal_eco.log; exit 1; }
	@grep "^metal eco: .*spares used\|^metal eco: .*router violations" $(@D)/metal_eco.log
	@echo "flow: skagway_pe_metal_eco change end $$(date +%H:%M:%S)"

# Fill, final netlist, DEF, parasitics and reports, by the top's final stage
$(METAL)/final/inputs.sha: $(METAL)/eco/5_3_eco.odb FORCE
	$(call stamp,$< $(TOP_SCRIPTS) flow/skagway_pe/final.tcl $(skagway_pe_SDC),$(skagway_pe_STAGE_ENV))

$(METAL)/final/6_final.odb: $(METAL)/final/inputs.sha
	@echo "flow: skagway_pe_metal_eco final start $$(date +%H:%M:%S)"
	@mkdir -p $(@D)
	@env LEVEL=skagway_pe BUILD_DIR=$(METAL) STAGE_DIR=$(@D) THREADS=$(THREADS) \
	    SDC_FILES='$(skagway_pe_SDC)' FLOW_SDC=$(firstword $(skagway_pe_SDC)) $(skagway_pe_STAGE_ENV) \
	    $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/skagway_pe/final.tcl > $(@D)/final.log 2>&1 \
	    || { tail -20 $(@D)/final.log; exit 1; }
	@echo "flow: skagway_pe_metal_eco final end $$(date +%H:%M:%S)"

$(METAL)/gds/inputs.sha: $(METAL)/final/6_final.odb FORCE
	$(call stamp,$< $(METAL)/final/6_final.def $(BANK_GDS) $(BANK_LEF) flow/skagway_pe_metal_eco.mk flow/scripts/gds.sh,)

$(METAL)/final/6_final.gds: $(METAL)/gds/inputs.sha
	@echo "flow: skagway_pe_metal_eco gds start $$(date +%H:%M:%S)"
	@env LEVEL=skagway_pe STAGE_DIR=$(METAL)/final KLAYOUT=$(KLAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_LEFS='$(SRAM_LEFS) $(BANK_LEF)' MACRO_GDS='$(BANK_GDS)' \
	    bash flow/scripts/gds.sh > $(METAL)/final/gds.log 2>&1 || { tail -20 $(METAL)/final/gds.log; exit 1; }
	@echo "flow: skagway_pe_metal_eco gds end $$(date +%H:%M:%S)"

.PHONY: skagway_pe_metal_eco skagway_pe_metal_eco-signoff
skagway_pe_metal_eco: $(METAL)/final/6_final.odb $(METAL)/final/6_final.gds

# Sign-off of the metal revision, against the changed top
skagway_pe_metal_eco-signoff: skagway_pe_metal_eco
	signoff run signoff/skagway_pe_metal_eco.toml --out $(METAL)/signoff
