# Skagway-PE late change, as an ECO on the frozen top

ECO := build/skagway_pe_eco
ECO_TREE := $(ECO)/tree
ECO_PATCHES := eco/rtl.patch eco/tb.patch

# Patched copy of the RTL and the bench
# The frozen files stay as they are, so that make still rebuilds the frozen database.
$(ECO_TREE)/inputs.sha: FORCE
	$(call stamp,$(wildcard rtl/*.sv rtl/macros/*.sv) tb/skagway_pe_tb.sv tb/skagway_pe_tb_pkg.sv design.json $(ECO_PATCHES),)

$(ECO_TREE)/design.json: $(ECO_TREE)/inputs.sha
	@echo "flow: skagway_pe_eco tree start $$(date +%H:%M:%S)"
	@rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb
	@mkdir -p $(ECO_TREE)
	@cp -rL rtl tb design.json $(ECO_TREE)/
	@for patch in $(ECO_PATCHES); do patch -s -d $(ECO_TREE) -p1 < $$patch || exit 1; done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); t = sys.argv[2]; \
	    d["files"] = [t + "/" + f for f in d["files"]]; d["bench"]["files"] = [t + "/" + f for f in d["bench"]["files"]]; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $@ $(ECO_TREE)
	@echo "flow: skagway_pe_eco tree end $$(date +%H:%M:%S)"

# Synthesis of the patched RTL, with the top's settings
skagway_pe_eco_RTL := $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(skagway_pe_RTL))
skagway_pe_eco_SDC := $(skagway_pe_SDC)
$(ECO)/synth/inputs.sha: $(ECO_TREE)/design.json flow/skagway_pe_eco/config.mk

# Cells to add, taken from the patched netlist's changed cones
$(ECO)/plan/inputs.sha: $(TOP)/synth/1_synth.v $(ECO)/synth/1_synth.v FORCE
	$(call stamp,$(TOP)/synth/1_synth.v $(ECO)/synth/1_synth.v scripts/eco_cones.py scripts/netlist.py,)

$(ECO)/plan/cones.json: $(ECO)/plan/inputs.sha
	@echo "flow: skagway_pe_eco plan start $$(date +%H:%M:%S)"
	@python3 scripts/eco_cones.py --frozen $(TOP)/synth/1_synth.v --patched $(ECO)/synth/1_synth.v \
	    --liberty $(wildcard $(PLATFORM_DIR)/lib/NLDM/*_LVT_TT_*.lib*) $(SRAM_LIBS) $(BANK_VIEWS)/pe_dir_bank_slow.lib \
	    --out $@ > $(@D)/plan.log 2>&1 \
	    || { tail -20 $(@D)/plan.log; exit 1; }
	@tail -3 $(@D)/plan.log
	@echo "flow: skagway_pe_eco plan end $$(date +%H:%M:%S)"

# The change on the frozen routed database: cells from the spares, changed nets routed again
$(ECO)/eco/inputs.sha: $(TOP)/final/6_final.odb $(ECO)/plan/cones.json FORCE
	$(call stamp,$(TOP)/final/6_final.odb $(TOP)/final/6_final.spef $(ECO)/plan/cones.tcl $(TOP_SCRIPTS) \
	    flow/skagway_pe/late_eco.tcl flow/skagway_pe/eco_route.tcl $(skagway_pe_SDC),$(skagway_pe_STAGE_ENV))

$(ECO)/eco/5_3_eco.odb: $(ECO)/eco/inputs.sha
	@echo "flow: skagway_pe_eco change start $$(date +%H:%M:%S)"
	@mkdir -p $(@D)
	@env LEVEL=skagway_pe BUILD_DIR=$(TOP) STAGE_DIR=$(@D) THREADS=$(THREADS) ECO_PLAN=$(ECO)/plan/cones.tcl \
	    SDC_FILES='$(skagway_pe_SDC)' FLOW_SDC=$(firstword $(skagway_pe_SDC)) $(skagway_pe_STAGE_ENV) \
	    $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/skagway_pe/late_eco.tcl > $(@D)/late_eco.log 2>&1 \
	    || { tail -20 $(@D)/late_eco.log; exit 1; }
	@grep "^late eco: .* instances added" $(@D)/late_eco.log
	@echo "flow: skagway_pe_eco change end $$(date +%H:%M:%S)"

# Fill, final netlist, DEF, parasitics and reports, by the top's final stage
$(ECO)/final/inputs.sha: $(ECO)/eco/5_3_eco.odb FORCE
	$(call stamp,$< $(TOP_SCRIPTS) flow/skagway_pe/final.tcl $(skagway_pe_SDC),$(skagway_pe_STAGE_ENV))

$(ECO)/final/6_final.odb: $(ECO)/final/inputs.sha
	@echo "flow: skagway_pe_eco final start $$(date +%H:%M:%S)"
	@mkdir -p $(@D)
	@env LEVEL=skagway_pe BUILD_DIR=$(ECO) STAGE_DIR=$(@D) THREADS=$(THREADS) \
	    SDC_FILES='$(skagway_pe_SDC)' FLOW_SDC=$(firstword $(skagway_pe_SDC)) $(skagway_pe_STAGE_ENV) \
	    $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/skagway_pe/final.tcl > $(@D)/final.log 2>&1 \
	    || { tail -20 $(@D)/final.log; exit 1; }
	@echo "flow: skagway_pe_eco final end $$(date +%H:%M:%S)"

$(ECO)/gds/inputs.sha: $(ECO)/final/6_final.odb FORCE
	$(call stamp,$< $(ECO)/final/6_final.def $(BANK_GDS) $(BANK_LEF) flow/skagway_pe_eco.mk flow/scripts/gds.sh,)

$(ECO)/final/6_final.gds: $(ECO)/gds/inputs.sha
	@echo "flow: skagway_pe_eco gds start $$(date +%H:%M:%S)"
	@env LEVEL=skagway_pe STAGE_DIR=$(ECO)/final KLAYOUT=$(KLAYOUT) PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_LEFS='$(SRAM_LEFS) $(BANK_LEF)' MACRO_GDS='$(BANK_GDS)' \
	    bash flow/scripts/gds.sh > $(ECO)/final/gds.log 2>&1 || { tail -20 $(ECO)/final/gds.log; exit 1; }
	@echo "flow: skagway_pe_eco gds end $$(date +%H:%M:%S)"

.PHONY: skagway_pe_eco skagway_pe_eco-signoff
skagway_pe_eco: $(ECO)/final/6_final.odb $(ECO)/final/6_final.gds

# Sign-off of the changed top, against the frozen one
skagway_pe_eco-signoff: skagway_pe_eco
	signoff run signoff/skagway_pe_eco.toml --out $(ECO)/signoff
