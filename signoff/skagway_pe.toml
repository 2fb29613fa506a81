# Skagway-PE top level: sign-off configuration

include = "signoff/skagway_pe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/skagway_pe/synth/1_synth.v"
odb = "build/skagway_pe/final/6_final.odb"
gds = "build/skagway_pe/final/6_final.gds"

# Directory way SRAMs, inside the banks
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# PAT payload
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

# Command and reply queues
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Hardened directory bank, placed four times
[[macro]]
name = "pe_dir_bank"
lef = "build/pe_dir_bank/views/pe_dir_bank.lef"
gds = "build/pe_dir_bank/final/6_final.gds"
lib = { slow = "build/pe_dir_bank/views/pe_dir_bank_slow.lib", fast = "build/pe_dir_bank/views/pe_dir_bank_fast.lib", typical = "build/pe_dir_bank/views/pe_dir_bank_typical.lib" }

[[mode]]
name = "func"
sdc = ["constraints/skagway_pe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/skagway_pe/shift.sdc"]

# Scan ports in functional mode, at half their chain's period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Functional ports in scan shift keep their functional budgets
[[timing.port]]
name = "rq_*"
modes = ["shift"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]

[[timing.port]]
name = "rs_*"
modes = ["shift"]
output_ns = [0.0, 0.720]

[[timing.port]]
name = "sn_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "sa_*"
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "fc_*"
modes = ["shift"]
input_ns = [0.0, 0.666]
output_ns = [0.0, 0.666]

[[timing.port]]
name = "fr_*"
modes = ["shift"]
input_ns = [0.0, 0.666]
output_ns = [0.0, 0.666]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
