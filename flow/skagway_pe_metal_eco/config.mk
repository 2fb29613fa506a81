# Skagway-PE metal revision synthesis

# The top's settings, read from the doubly patched copy of the RTL
include $(PROJECT_ROOT)/flow/skagway_pe/config.mk
export DESIGN_NICKNAME = skagway_pe_metal_eco
export VERILOG_FILES := $(subst $(PROJECT_ROOT)/rtl/,$(PROJECT_ROOT)/build/skagway_pe_metal_eco/tree/rtl/,$(VERILOG_FILES))
