# Skagway-PE top synthesis

export DESIGN_NAME = skagway_pe
export DESIGN_NICKNAME = skagway_pe
export PLATFORM = asap7

# Sources
# The clock gate is read as its cell view. The slang reader takes the RTL's immediate assertions with action
# blocks, which the stock reader rejects.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/pe_sync.sv \
                       $(PROJECT_ROOT)/rtl/pe_reset_sync.sv \
                       $(PROJECT_ROOT)/flow/pe_clock_gate.v \
                       $(PROJECT_ROOT)/rtl/pe_sram_pat.sv \
                       $(PROJECT_ROOT)/rtl/pe_sram_queue.sv \
                       $(PROJECT_ROOT)/rtl/pe_ingress.sv \
                       $(PROJECT_ROOT)/rtl/pe_pat.sv \
                       $(PROJECT_ROOT)/rtl/pe_bank_port.sv \
                       $(PROJECT_ROOT)/rtl/pe_action.sv \
                       $(PROJECT_ROOT)/rtl/pe_msg.sv \
                       $(PROJECT_ROOT)/rtl/pe_fwq.sv \
                       $(PROJECT_ROOT)/rtl/pe_apb.sv \
                       $(PROJECT_ROOT)/rtl/skagway_pe.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/skagway_pe/func.sdc

# PAT payload and queue SRAMs, and the bank by its slow view
# A cell of the Liberty stays a black box, so the banks reach the netlist as four instances with their ports alone.
BANK_VIEWS ?= $(PROJECT_ROOT)/build/pe_dir_bank/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(BANK_VIEWS)/pe_dir_bank.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(BANK_VIEWS)/pe_dir_bank_slow.lib

include $(PROJECT_ROOT)/flow/synthesis.mk
