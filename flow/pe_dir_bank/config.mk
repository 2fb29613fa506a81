# Directory bank synthesis

export DESIGN_NAME = pe_dir_bank
export DESIGN_NICKNAME = pe_dir_bank
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/pe_sram_dir.sv \
                       $(PROJECT_ROOT)/rtl/pe_dir_bank.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/pe_dir_bank/func.sdc

# Way SRAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

include $(PROJECT_ROOT)/flow/synthesis.mk
