# Skagway-PE top level: limits from the block implementation specification

kind = "block"
kit = "asap7"
cells = 84000

[timing]
max_delay_ns = 1.111

# Clocks in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fw_clk"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Clocks in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# South edge, ring stop request and reply
[[timing.port]]
name = "rq_*"
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rs_*"
modes = ["func"]
input_ns = [0.0, 0.720]
output_ns = [0.0, 0.720]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# South edge, snoop and message out, snoop acknowledgments in
[[timing.port]]
name = "sn_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "sa_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# East edge, firmware command and reply
[[timing.port]]
name = "fc_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "fr_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# West edge, APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# West edge, scan in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Every port, clocks and resets included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

# Sustained throughput with addresses spread across the banks
[[goal]]
figure = "bench_spread_accepts_per_kcycle"
min = 1000

# Outline fixed at RTL freeze: die 231.120 x 166.320 um, core 226.800 x 162.000 um at 1.4:1
[[goal]]
figure = "die_area_um2"
min = 38430
max = 38440
