# Skagway-PE top level: sign-off configuration

include = ["signoff/skagway_pe.limits.toml", "signoff/skagway_pe.common.toml"]
design = "design.json"
patience = 4

# The routed top; -D database=... judges an earlier stage's database with --only
[vars]
database = "build/skagway_pe/final/6_final.odb"

[files]
synth = "build/skagway_pe/synth/1_synth.v"
odb = "$database"
gds = "build/skagway_pe/final/6_final.gds"

