# Skagway-PE top level after the late change: sign-off configuration

include = ["signoff/skagway_pe.limits.toml", "signoff/skagway_pe.common.toml"]
design = "build/skagway_pe_eco/tree/design.json"
patience = 4

# The changed top, built on the frozen one
[vars]
database = "build/skagway_pe_eco/final/6_final.odb"

# The patched RTL's netlist, so that equivalence proves the change
[files]
synth = "build/skagway_pe_eco/synth/1_synth.v"
odb = "$database"
gds = "build/skagway_pe_eco/final/6_final.gds"

# Outline, pins and cells against the frozen top
[frozen]
start = "build/skagway_pe/final/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_89826_", "_89827_", "_89828_"]
reason = "the late change is built on the frozen routed top: new cells come from the spares beside X3 or are added, and only the gates that the change leaves driving nothing are removed: _89826_, _89827_ and _89828_ drove the old D input of u_ingress.rs_retry"

# At most 3% of the placed cells added, removed or moved
[[goal]]
figure = "eco_changed_fraction"
value = "(cells_added + cells_removed + cells_moved) / placed_cells"
max = 0.03
