# Hand-off views for chip integration

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_NAMES :=

# Macros of each level, with the Liberty of one corner
handoff_lefs_skagway_pe = $(SRAM_LEFS) $(BANK_LEF)
handoff_libs_skagway_pe = $(SRAM_LIBS) $(BANK_VIEWS)/pe_dir_bank_$(1).lib
handoff_lefs_pe_dir_bank = $(pe_dir_bank_MACRO_LEFS)
handoff_libs_pe_dir_bank = $(pe_dir_bank_MACRO_LIBS)

# Abstract views of a routed top: $(1) database folder
# Each corner is written in a session of its own, timed on the bank's view of the same corner, since with several
# corners loaded the fast view took the slow delays.
define top_views
$(1)/views/inputs.sha: $(1)/final/6_final.odb FORCE
	$$(call stamp,$$< $(1)/final/6_final.spef flow/scripts/open.tcl flow/scripts/views.tcl \
	    $$(skagway_pe_SDC) $$(foreach corner,$$(HANDOFF_CORNERS),$$(BANK_VIEWS)/pe_dir_bank_$$(corner).lib),$$(skagway_pe_STAGE_ENV))

$(1)/views/done: $(1)/views/inputs.sha
	@for corner in $$(HANDOFF_CORNERS); do \
	    echo "flow: $(1) views $$$$corner start $$$$(date +%H:%M:%S)"; \
	    env LEVEL=skagway_pe BUILD_DIR=$(1) STAGE_DIR=$(1)/views VIEW_CORNER=$$$$corner \
	        FLOW_SDC=$$(firstword $$(skagway_pe_SDC)) $$(skagway_pe_STAGE_ENV) \
	        MACRO_LIBS="$$(call handoff_libs_skagway_pe,$$$$corner)" \
	        $$(OPENROAD) -threads $$(THREADS) -no_init -no_splash -exit flow/scripts/views.tcl > $(1)/views/views_$$$$corner.log 2>&1 \
	        || { tail -20 $(1)/views/views_$$$$corner.log; exit 1; }; \
	done
	@touch $$@
endef

# Hand-off of one routed level: $(1) name, $(2) database folder, $(3) level, $(4) its abstract views
define handoff
HANDOFF_NAMES += $(1)
$(1)_HANDOFF_FILES := $(foreach file,.gds .lef .v .spef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)),$(HANDOFF)/$(1)/$(3)$(file))

# Layout, netlist and parasitics
# ASAP7 has one extraction rule set, so the one SPEF serves every corner.
$(HANDOFF)/$(1)/$(3).gds: $(2)/final/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(3).v $(HANDOFF)/$(1)/$(3).spef &: $(2)/final/6_final.odb
	@mkdir -p $$(@D)
	cp $(2)/final/6_final.v $(HANDOFF)/$(1)/$(3).v
	cp $(2)/final/6_final.spef $(HANDOFF)/$(1)/$(3).spef

# Abstract and timing views
$(HANDOFF)/$(1)/$(3).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(3)_$(corner).lib) &: $(4)/done
	@mkdir -p $$(@D)
	cp $(4)/$(3).lef $(foreach corner,$(HANDOFF_CORNERS),$(4)/$(3)_$(corner).lib) $$(@D)/

# Timing of one mode and corner (the stem) with the flow's own constraints, on the routed database
# This session also measures the clock arrivals that the port budgets count from.
$(HANDOFF)/$(1)/work/%.flow: $(2)/final/6_final.odb $$($(3)_SDC) scripts/handoff_sdc.tcl flow/scripts/open.tcl
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $$* with the flow's constraints start $$$$(date +%H:%M:%S)"
	@env LEVEL=$(3) BUILD_DIR=$(2) STAGE_DIR=$$(@D) VIEW_CORNER=$$(lastword $$(subst _, ,$$*)) \
	    TIMING_SDC=constraints/$(3)/$$(firstword $$(subst _, ,$$*)).sdc SPEF=$(2)/final/6_final.spef OUT_FILE=$$@ \
	    MACRO_LEFS='$$(handoff_lefs_$(3))' MACRO_LIBS='$$(call handoff_libs_$(3),$$(lastword $$(subst _, ,$$*)))' \
	    $$(OPENROAD) -threads $$(THREADS) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $$(@D)/$$*.flow.log 2>&1 \
	    || { tail -20 $$(@D)/$$*.flow.log; exit 1; }
	@grep "arrival at" $$(@D)/$$*.flow.log

# Stand-alone constraints of one mode and corner, with the arrivals written in
$(HANDOFF)/$(1)/$(3)_%.sdc: $(HANDOFF)/$(1)/work/%.flow scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py write --source constraints/$(3)/$$(firstword $$(subst _, ,$$*)).sdc --figures $$< \
	    --database $(2)/final/6_final.odb --corner $$(lastword $$(subst _, ,$$*)) --out $$@

# Timing with the hand-off constraints alone, on the hand-off netlist and parasitics
$(HANDOFF)/$(1)/work/%.check: $(HANDOFF)/$(1)/$(3)_%.sdc $(HANDOFF)/$(1)/$(3).v $(HANDOFF)/$(1)/$(3).spef scripts/handoff_sdc.tcl
	@echo "handoff: $(1) $$* with the hand-off constraints start $$$$(date +%H:%M:%S)"
	@env LEVEL=$(3) BUILD_DIR=$(2) STAGE_DIR=$$(@D) VIEW_CORNER=$$(lastword $$(subst _, ,$$*)) \
	    NETLIST=$(HANDOFF)/$(1)/$(3).v TIMING_SDC=$$< SPEF=$(HANDOFF)/$(1)/$(3).spef OUT_FILE=$$@ \
	    MACRO_LEFS='$$(handoff_lefs_$(3))' MACRO_LIBS='$$(call handoff_libs_$(3),$$(lastword $$(subst _, ,$$*)))' \
	    $$(OPENROAD) -threads $$(THREADS) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $$(@D)/$$*.check.log 2>&1 \
	    || { tail -20 $$(@D)/$$*.check.log; exit 1; }

# Both timings compared, clock by clock and port by port
$(HANDOFF)/$(1)/work/%.compare: $(HANDOFF)/$(1)/work/%.flow $(HANDOFF)/$(1)/work/%.check scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py compare --flow $$(word 1,$$^) --handoff $$(word 2,$$^) --report $$@

$(HANDOFF)/$(1)/sdc_check.txt: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/work/$(mode)_$(corner).compare))
	@for report in $$^; do echo "== $$$$(basename $$$$report .compare)"; cat $$$$report; done > $$@
	@echo "handoff: $(1) constraints agree with the flow's in every mode and corner, see $$@"

$(HANDOFF)/$(1)/done: $$($(1)_HANDOFF_FILES) $(HANDOFF)/$(1)/sdc_check.txt
	@touch $$@
endef

# Scan chain list of the top
$(HANDOFF)/skagway_pe/scan_chains.txt: $(TOP)/final/6_final.odb
	@mkdir -p $(@D)
	cp $(TOP)/scan/chains.txt $@

# Hand-off of a routed top, views included: $(1) name, $(2) database folder
define top_handoff
$(call top_views,$(2))
$(call handoff,$(1),$(2),skagway_pe,$(2)/views)
endef

# Hand-offs: the routed top and the bank
$(eval $(call top_handoff,skagway_pe,$(TOP)))
$(eval $(call handoff,pe_dir_bank,$(BANK),pe_dir_bank,$(BANK)/views))

handoff: $(foreach name,$(HANDOFF_NAMES),$(HANDOFF)/$(name)/done) $(HANDOFF)/skagway_pe/scan_chains.txt
	@echo "handoff: views of $(HANDOFF_NAMES) in $(HANDOFF)"
	@cd $(HANDOFF) && ls -l */*.gds */*.lef */*.lib */*.v */*.spef */*.sdc | awk '{print "handoff:", $$5, $$9}'
