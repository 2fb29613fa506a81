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
report = "build/pe_dir_bank/signoff/report.json"

# Scan chains, stitched on the placed top
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight chains are stitched by location after placement, which rewires every scan input and scan_out; with scan_en low the flops take their functional data"

# SRAM power for the drop analysis, as estimates, since the SRAM views carry no power
[power]
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeregfile_32x46 = 0.8

# Port bits that the message formats fix or leave unused
[[allow]]
what = "constant_output"
names = ["sn_data[96]", "sn_data[97]", "sn_data[98]", "sn_data[99]", "sn_data[100]", "sn_data[101]", "sn_data[102]", "sn_data[103]", "sn_data[104]", "sn_data[105]", "sn_data[106]", "sn_data[107]", "sn_data[108]", "sn_data[109]", "sn_data[110]", "sn_data[111]", "sn_data[112]", "sn_data[113]", "sn_data[114]", "sn_data[115]", "sn_data[116]", "sn_data[117]", "sn_data[118]", "sn_data[119]", "sn_data[120]", "sn_data[121]", "sn_data[122]", "sn_data[123]", "sn_data[124]", "sn_data[125]", "sn_data[126]", "sn_data[127]"]
reason = "bits 127:96 of every snoop or message are zero, since the firmware status of FW_DONE ends at bit 95"

[[allow]]
what = "constant_output"
names = ["sn_data[35]"]
reason = "the PAT entry index field is six bits wide, and with 24 entries its top bit is always zero"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words, whose bytes apb_pstrb selects"

[[allow]]
what = "unread_input"
names = ["sa_data[6]", "sa_data[7]", "sa_data[8]", "sa_data[9]", "sa_data[10]", "sa_data[12]", "sa_data[13]", "sa_data[14]", "sa_data[15]", "sa_data[16]", "sa_data[17]", "sa_data[18]", "sa_data[19]", "sa_data[20]", "sa_data[21]", "sa_data[22]", "sa_data[23]", "sa_data[24]", "sa_data[25]", "sa_data[26]", "sa_data[27]", "sa_data[28]", "sa_data[29]", "sa_data[30]", "sa_data[31]", "sa_data[32]", "sa_data[33]", "sa_data[34]", "sa_data[35]", "sa_data[36]", "sa_data[37]", "sa_data[38]", "sa_data[39]", "sa_data[40]", "sa_data[41]", "sa_data[42]", "sa_data[43]", "sa_data[44]", "sa_data[45]", "sa_data[46]", "sa_data[47]", "sa_data[48]", "sa_data[49]", "sa_data[50]", "sa_data[51]", "sa_data[52]", "sa_data[53]", "sa_data[54]", "sa_data[55]", "sa_data[56]", "sa_data[57]", "sa_data[58]", "sa_data[59]", "sa_data[60]", "sa_data[61]", "sa_data[62]", "sa_data[63]"]
reason = "an acknowledgment is matched by its PAT entry index and data bit alone; the responding node, the block address and the zero bits are not used"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_fwq.command_write_gray", "u_fwq.command_acknowledge_gray", "u_fwq.reply_write_gray", "u_fwq.reply_read_gray"]
reason = "queue pointers cross in Gray code, one bit changing per step, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fwq.reply_write_pointer[6]"]
reason = "the top bit of a Gray count equals the top bit of its binary count, so synthesis keeps one register for both, and that register feeds the reply write pointer's synchronizer as bit 6 of the Gray code"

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
