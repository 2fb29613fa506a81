# Directory bank flow

include flow/common.mk

pe_dir_bank_RTL := rtl/pe_sram_dir.sv rtl/pe_dir_bank.sv
pe_dir_bank_SDC := constraints/pe_dir_bank/func.sdc constraints/pe_dir_bank/shift.sdc
pe_dir_bank_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
pe_dir_bank_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
pe_dir_bank_MACRO_GDS :=

# Settings by stage, read by the stage scripts
# Macros
pe_dir_bank_STAGE_ENV := MACRO_LEFS='$(pe_dir_bank_MACRO_LEFS)' MACRO_LIBS='$(pe_dir_bank_MACRO_LIBS)'

# Placement
pe_dir_bank_STAGE_ENV += PLACE_DENSITY=0.55

# Timing repair, in ps
# An SRAM input is padded for hold only while its setup slack stays above the reserve.
pe_dir_bank_STAGE_ENV += SETUP_MARGIN=20 HOLD_MARGIN=15 PAD_SETUP_RESERVE=80

# Routing
# The stock reserve of 0.25 overflowed the central channel, which M2 to M5 alone must carry.
pe_dir_bank_STAGE_ENV += SIGNAL_LAYERS=M2-M5 CLOCK_LAYERS=M4-M5 ROUTING_ADJUSTMENT=0.10

BANK := build/pe_dir_bank

.PHONY: pe_dir_bank-synth pe_dir_bank-floorplan pe_dir_bank-place pe_dir_bank-cts \
        pe_dir_bank-route pe_dir_bank-final pe_dir_bank-views pe_dir_bank \
        pe_dir_bank-signoff pe_dir_bank-early

pe_dir_bank-synth: $(BANK)/synth/1_synth.v
pe_dir_bank-floorplan: $(BANK)/grid/2_3_grid.odb
pe_dir_bank-place: $(BANK)/place/3_place.odb
pe_dir_bank-cts: $(BANK)/cts/4_cts.odb
pe_dir_bank-route: $(BANK)/route/5_route.odb
pe_dir_bank-final: $(BANK)/final/6_final.odb $(BANK)/final/6_final.gds
pe_dir_bank-views: $(BANK)/views/done
pe_dir_bank: pe_dir_bank-final pe_dir_bank-views

# Sign-off, whole and early
pe_dir_bank-signoff: pe_dir_bank
	signoff run signoff/pe_dir_bank.toml --out $(BANK)/signoff

pe_dir_bank-early: $(BANK)/place/3_place.odb
	signoff run signoff/pe_dir_bank.toml --early $< --out $(BANK)/early
