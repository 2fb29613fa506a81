# Skagway-PE top level: sign-off configuration

include = "signoff/skagway_pe.limits.toml"
design = "design.json"
patience = 4

# The routed top; -D database=... judges an earlier stage's database with --only
[vars]
database = "build/skagway_pe/final/6_final.odb"

[files]
synth = "build/skagway_pe/synth/1_synth.v"
odb = "$database"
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

# Scan chains, stitched on the placed top
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight chains are stitched by location after placement, which rewires every scan input and scan_out; with scan_en low the flops take their functional data"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_fwq.command_write_gray", "u_fwq.command_acknowledge_gray", "u_fwq.reply_write_gray", "u_fwq.reply_read_gray"]
reason = "queue pointers cross in Gray code, one bit changing per step, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fwq.core_flush_request", "u_fwq.core_flush_acknowledge", "u_fwq.firmware_flush_request", "u_fwq.firmware_flush_acknowledge"]
reason = "queue flush handshakes: each request and acknowledgment is a level held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle", "u_apb.acknowledge_toggle"]
reason = "APB register bridge: one toggle per access in each direction"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_reset_state", "u_apb.core_reset_seen", "u_apb.apb_reset_state", "u_apb.apb_reset_seen"]
reason = "each side's reset state is a level that the other side mirrors back before it changes again"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_address", "u_apb.held_write", "u_apb.held_write_data", "u_apb.held_strobe"]
gated_by = ["u_apb.request_toggle"]
reason = "the APB side holds address, data and strobes from before its request toggle until the acknowledgment, and clk takes them only once the toggle is synchronized"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_read_data"]
gated_by = ["u_apb.acknowledge_toggle"]
reason = "the core side holds the read data from before its acknowledge toggle until the next request, and pclk takes it only once the toggle is synchronized"

# Resets, per mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "fw_rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own domain's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "fw_rst_n", "presetn"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses every reset synchronizer to its port, and the tester holds the resets inactive while it shifts"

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
