# Synthesis settings shared by every level

# Corner and threshold voltage
# Synthesis maps to LVT alone; repair swaps in SLVT only where a path needs it, to keep the SLVT share low.
export CORNER = WC
export ASAP7_USE_VT ?= LVT
export ABC_CLOCK_PERIOD_IN_PS = 1111

# Mapping for speed
# The stock adder map and the ABC pass inside synth give slow logic on ASAP7, so both are left out.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# Flat netlist, registers named after the RTL
export SYNTH_HIERARCHICAL = 0
