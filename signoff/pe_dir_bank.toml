# Directory bank partition: sign-off configuration

include = "signoff/pe_dir_bank.limits.toml"
design = "designs/pe_dir_bank.json"

[files]
synth = "build/pe_dir_bank/synth/1_synth.v"
odb = "build/pe_dir_bank/final/6_final.odb"
gds = "build/pe_dir_bank/final/6_final.gds"

# Directory way SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# SRAMs of the rest of the slice, simulated in the top's bench
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pe_dir_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pe_dir_bank/shift.sdc"]

# Lookup and update from the bank port: by 60% of the period, with a minimum of zero
[[timing.port]]
name = "lookup*"
input_pct = [0, 60]

[[timing.port]]
name = "set*"
input_pct = [0, 60]

[[timing.port]]
name = "write_*"
input_pct = [0, 60]

# Lookup result to the action unit: the bank keeps 20% of the period
[[timing.port]]
name = "result_valid"
output_pct = [0, 80]

[[timing.port]]
name = "hit"
output_pct = [0, 80]

[[timing.port]]
name = "way*"
output_pct = [0, 80]

[[timing.port]]
name = "entry*"
output_pct = [0, 80]

[[timing.port]]
name = "parity_error"
output_pct = [0, 80]

# Scan segment
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 80]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Every port, the clock included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Scan flops and the chain are added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches one chain from scan_in to scan_out"

# SRAM power for the drop analysis, as the specification estimates it
[power]
macro_mw.fakeram_256x64 = 2.0
