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

# Feed points where the top's M7 straps cross the bank's M6 pins, at u_bank0's offset
# The other copies' crossings lie up to 0.648 um further east, which moved the drop by less than 0.003%.
# Both tables are generated from the grid and floorplan scripts of the top and the bank. After a change to either,
# paste in the output of `python3 scripts/supply_sources.py pe_dir_bank`, and `--check` compares.
sources.VDD = [
    ["M6", 3.888, 1.167], ["M6", 9.288, 1.167], ["M6", 14.688, 1.167], ["M6", 20.088, 1.167], ["M6", 25.488, 1.167], ["M6", 30.888, 1.167], ["M6", 36.288, 1.167], ["M6", 41.688, 1.167],
    ["M6", 3.888, 6.567], ["M6", 9.288, 6.567], ["M6", 14.688, 6.567], ["M6", 20.088, 6.567], ["M6", 25.488, 6.567], ["M6", 30.888, 6.567], ["M6", 36.288, 6.567], ["M6", 41.688, 6.567],
    ["M6", 3.888, 11.967], ["M6", 9.288, 11.967], ["M6", 14.688, 11.967], ["M6", 20.088, 11.967], ["M6", 25.488, 11.967], ["M6", 30.888, 11.967], ["M6", 36.288, 11.967], ["M6", 41.688, 11.967],
    ["M6", 3.888, 17.367], ["M6", 9.288, 17.367], ["M6", 14.688, 17.367], ["M6", 20.088, 17.367], ["M6", 25.488, 17.367], ["M6", 30.888, 17.367], ["M6", 36.288, 17.367], ["M6", 41.688, 17.367],
    ["M6", 3.888, 22.767], ["M6", 9.288, 22.767], ["M6", 14.688, 22.767], ["M6", 20.088, 22.767], ["M6", 25.488, 22.767], ["M6", 30.888, 22.767], ["M6", 36.288, 22.767], ["M6", 41.688, 22.767],
    ["M6", 3.888, 28.167], ["M6", 9.288, 28.167], ["M6", 14.688, 28.167], ["M6", 20.088, 28.167], ["M6", 25.488, 28.167], ["M6", 30.888, 28.167], ["M6", 36.288, 28.167], ["M6", 41.688, 28.167],
    ["M6", 3.888, 33.567], ["M6", 9.288, 33.567], ["M6", 14.688, 33.567], ["M6", 20.088, 33.567], ["M6", 25.488, 33.567], ["M6", 30.888, 33.567], ["M6", 36.288, 33.567], ["M6", 41.688, 33.567],
    ["M6", 3.888, 38.967], ["M6", 9.288, 38.967], ["M6", 14.688, 38.967], ["M6", 20.088, 38.967], ["M6", 25.488, 38.967], ["M6", 30.888, 38.967], ["M6", 36.288, 38.967], ["M6", 41.688, 38.967],
    ["M6", 3.888, 44.367], ["M6", 9.288, 44.367], ["M6", 14.688, 44.367], ["M6", 20.088, 44.367], ["M6", 25.488, 44.367], ["M6", 30.888, 44.367], ["M6", 36.288, 44.367], ["M6", 41.688, 44.367],
    ["M6", 3.888, 49.767], ["M6", 9.288, 49.767], ["M6", 14.688, 49.767], ["M6", 20.088, 49.767], ["M6", 25.488, 49.767], ["M6", 30.888, 49.767], ["M6", 36.288, 49.767], ["M6", 41.688, 49.767],
    ["M6", 3.888, 55.167], ["M6", 9.288, 55.167], ["M6", 14.688, 55.167], ["M6", 20.088, 55.167], ["M6", 25.488, 55.167], ["M6", 30.888, 55.167], ["M6", 36.288, 55.167], ["M6", 41.688, 55.167],
    ["M6", 3.888, 60.567], ["M6", 9.288, 60.567], ["M6", 14.688, 60.567], ["M6", 20.088, 60.567], ["M6", 25.488, 60.567], ["M6", 30.888, 60.567], ["M6", 36.288, 60.567], ["M6", 41.688, 60.567],
    ["M6", 3.888, 65.967], ["M6", 9.288, 65.967], ["M6", 14.688, 65.967], ["M6", 20.088, 65.967], ["M6", 25.488, 65.967], ["M6", 30.888, 65.967], ["M6", 36.288, 65.967], ["M6", 41.688, 65.967],
    ["M6", 3.888, 71.367], ["M6", 9.288, 71.367], ["M6", 14.688, 71.367], ["M6", 20.088, 71.367], ["M6", 25.488, 71.367], ["M6", 30.888, 71.367], ["M6", 36.288, 71.367], ["M6", 41.688, 71.367],
    ["M6", 3.888, 76.767], ["M6", 9.288, 76.767], ["M6", 14.688, 76.767], ["M6", 20.088, 76.767], ["M6", 25.488, 76.767], ["M6", 30.888, 76.767], ["M6", 36.288, 76.767], ["M6", 41.688, 76.767],
    ["M6", 3.888, 82.167], ["M6", 9.288, 82.167], ["M6", 14.688, 82.167], ["M6", 20.088, 82.167], ["M6", 25.488, 82.167], ["M6", 30.888, 82.167], ["M6", 36.288, 82.167], ["M6", 41.688, 82.167],
    ["M6", 3.888, 87.567], ["M6", 9.288, 87.567], ["M6", 14.688, 87.567], ["M6", 20.088, 87.567], ["M6", 25.488, 87.567], ["M6", 30.888, 87.567], ["M6", 36.288, 87.567], ["M6", 41.688, 87.567],
]
sources.VSS = [
    ["M6", 1.188, 0.783], ["M6", 6.588, 0.783], ["M6", 11.988, 0.783], ["M6", 17.388, 0.783], ["M6", 22.788, 0.783], ["M6", 28.188, 0.783], ["M6", 33.588, 0.783], ["M6", 38.988, 0.783], ["M6", 44.388, 0.783],
    ["M6", 1.188, 6.183], ["M6", 6.588, 6.183], ["M6", 11.988, 6.183], ["M6", 17.388, 6.183], ["M6", 22.788, 6.183], ["M6", 28.188, 6.183], ["M6", 33.588, 6.183], ["M6", 38.988, 6.183], ["M6", 44.388, 6.183],
    ["M6", 1.188, 11.583], ["M6", 6.588, 11.583], ["M6", 11.988, 11.583], ["M6", 17.388, 11.583], ["M6", 22.788, 11.583], ["M6", 28.188, 11.583], ["M6", 33.588, 11.583], ["M6", 38.988, 11.583], ["M6", 44.388, 11.583],
    ["M6", 1.188, 16.983], ["M6", 6.588, 16.983], ["M6", 11.988, 16.983], ["M6", 17.388, 16.983], ["M6", 22.788, 16.983], ["M6", 28.188, 16.983], ["M6", 33.588, 16.983], ["M6", 38.988, 16.983], ["M6", 44.388, 16.983],
    ["M6", 1.188, 22.383], ["M6", 6.588, 22.383], ["M6", 11.988, 22.383], ["M6", 17.388, 22.383], ["M6", 22.788, 22.383], ["M6", 28.188, 22.383], ["M6", 33.588, 22.383], ["M6", 38.988, 22.383], ["M6", 44.388, 22.383],
    ["M6", 1.188, 27.783], ["M6", 6.588, 27.783], ["M6", 11.988, 27.783], ["M6", 17.388, 27.783], ["M6", 22.788, 27.783], ["M6", 28.188, 27.783], ["M6", 33.588, 27.783], ["M6", 38.988, 27.783], ["M6", 44.388, 27.783],
    ["M6", 1.188, 33.183], ["M6", 6.588, 33.183], ["M6", 11.988, 33.183], ["M6", 17.388, 33.183], ["M6", 22.788, 33.183], ["M6", 28.188, 33.183], ["M6", 33.588, 33.183], ["M6", 38.988, 33.183], ["M6", 44.388, 33.183],
    ["M6", 1.188, 38.583], ["M6", 6.588, 38.583], ["M6", 11.988, 38.583], ["M6", 17.388, 38.583], ["M6", 22.788, 38.583], ["M6", 28.188, 38.583], ["M6", 33.588, 38.583], ["M6", 38.988, 38.583], ["M6", 44.388, 38.583],
    ["M6", 1.188, 43.983], ["M6", 6.588, 43.983], ["M6", 11.988, 43.983], ["M6", 17.388, 43.983], ["M6", 22.788, 43.983], ["M6", 28.188, 43.983], ["M6", 33.588, 43.983], ["M6", 38.988, 43.983], ["M6", 44.388, 43.983],
    ["M6", 1.188, 49.383], ["M6", 6.588, 49.383], ["M6", 11.988, 49.383], ["M6", 17.388, 49.383], ["M6", 22.788, 49.383], ["M6", 28.188, 49.383], ["M6", 33.588, 49.383], ["M6", 38.988, 49.383], ["M6", 44.388, 49.383],
    ["M6", 1.188, 54.783], ["M6", 6.588, 54.783], ["M6", 11.988, 54.783], ["M6", 17.388, 54.783], ["M6", 22.788, 54.783], ["M6", 28.188, 54.783], ["M6", 33.588, 54.783], ["M6", 38.988, 54.783], ["M6", 44.388, 54.783],
    ["M6", 1.188, 60.183], ["M6", 6.588, 60.183], ["M6", 11.988, 60.183], ["M6", 17.388, 60.183], ["M6", 22.788, 60.183], ["M6", 28.188, 60.183], ["M6", 33.588, 60.183], ["M6", 38.988, 60.183], ["M6", 44.388, 60.183],
    ["M6", 1.188, 65.583], ["M6", 6.588, 65.583], ["M6", 11.988, 65.583], ["M6", 17.388, 65.583], ["M6", 22.788, 65.583], ["M6", 28.188, 65.583], ["M6", 33.588, 65.583], ["M6", 38.988, 65.583], ["M6", 44.388, 65.583],
    ["M6", 1.188, 70.983], ["M6", 6.588, 70.983], ["M6", 11.988, 70.983], ["M6", 17.388, 70.983], ["M6", 22.788, 70.983], ["M6", 28.188, 70.983], ["M6", 33.588, 70.983], ["M6", 38.988, 70.983], ["M6", 44.388, 70.983],
    ["M6", 1.188, 76.383], ["M6", 6.588, 76.383], ["M6", 11.988, 76.383], ["M6", 17.388, 76.383], ["M6", 22.788, 76.383], ["M6", 28.188, 76.383], ["M6", 33.588, 76.383], ["M6", 38.988, 76.383], ["M6", 44.388, 76.383],
    ["M6", 1.188, 81.783], ["M6", 6.588, 81.783], ["M6", 11.988, 81.783], ["M6", 17.388, 81.783], ["M6", 22.788, 81.783], ["M6", 28.188, 81.783], ["M6", 33.588, 81.783], ["M6", 38.988, 81.783], ["M6", 44.388, 81.783],
    ["M6", 1.188, 87.183], ["M6", 6.588, 87.183], ["M6", 11.988, 87.183], ["M6", 17.388, 87.183], ["M6", 22.788, 87.183], ["M6", 28.188, 87.183], ["M6", 33.588, 87.183], ["M6", 38.988, 87.183], ["M6", 44.388, 87.183],
]
