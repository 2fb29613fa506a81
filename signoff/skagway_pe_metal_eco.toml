# Skagway-PE metal revision of the changed top: sign-off configuration

include = ["signoff/skagway_pe.limits.toml", "signoff/skagway_pe.common.toml"]
design = "build/skagway_pe_metal_eco/tree/design.json"
patience = 4

# The metal revision, built on the changed top
[vars]
database = "build/skagway_pe_metal_eco/final/6_final.odb"

# The doubly patched RTL's netlist, so that equivalence proves the change
[files]
synth = "build/skagway_pe_metal_eco/synth/1_synth.v"
odb = "$database"
gds = "build/skagway_pe_metal_eco/final/6_final.gds"

# Outline, pins, placement and base layers against the changed top, with no exception
[frozen]
start = "build/skagway_pe_eco/final/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "the metal revision rewires only spare cells already placed in the changed top, and changes only metal and vias"

# No cell added, removed or moved
[[goal]]
figure = "metal_eco_changed_cells"
value = "cells_added + cells_removed + cells_moved"
max = 0
