# Skagway-PE top level: sign-off settings shared by the frozen and the changed top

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

# Supply bumps: VDD and VSS alternate in a 43.2 um checkerboard, the south-west bump VDD at (7.56, 18.36)
# Each 20 um pad feeds every M9 strap of its own net that lies wholly under it, at points 4 um apart along the strap.
# Both tables are generated from the bump array in scripts/supply_sources.py and the M9 straps of grid.tcl. After a
# change to either, paste in the output of `python3 scripts/supply_sources.py skagway_pe`, and `--check` compares.
sources.VDD = [
    ["M9", 6.21, 10.36], ["M9", 6.21, 14.36], ["M9", 6.21, 18.36], ["M9", 6.21, 22.36], ["M9", 6.21, 26.36],
    ["M9", 11.61, 10.36], ["M9", 11.61, 14.36], ["M9", 11.61, 18.36], ["M9", 11.61, 22.36], ["M9", 11.61, 26.36],
    ["M9", 6.21, 96.76], ["M9", 6.21, 100.76], ["M9", 6.21, 104.76], ["M9", 6.21, 108.76], ["M9", 6.21, 112.76],
    ["M9", 11.61, 96.76], ["M9", 11.61, 100.76], ["M9", 11.61, 104.76], ["M9", 11.61, 108.76], ["M9", 11.61, 112.76],
    ["M9", 44.01, 53.56], ["M9", 44.01, 57.56], ["M9", 44.01, 61.56], ["M9", 44.01, 65.56], ["M9", 44.01, 69.56],
    ["M9", 49.41, 53.56], ["M9", 49.41, 57.56], ["M9", 49.41, 61.56], ["M9", 49.41, 65.56], ["M9", 49.41, 69.56],
    ["M9", 54.81, 53.56], ["M9", 54.81, 57.56], ["M9", 54.81, 61.56], ["M9", 54.81, 65.56], ["M9", 54.81, 69.56],
    ["M9", 44.01, 139.96], ["M9", 44.01, 143.96], ["M9", 44.01, 147.96], ["M9", 44.01, 151.96], ["M9", 44.01, 155.96],
    ["M9", 49.41, 139.96], ["M9", 49.41, 143.96], ["M9", 49.41, 147.96], ["M9", 49.41, 151.96], ["M9", 49.41, 155.96],
    ["M9", 54.81, 139.96], ["M9", 54.81, 143.96], ["M9", 54.81, 147.96], ["M9", 54.81, 151.96], ["M9", 54.81, 155.96],
    ["M9", 87.21, 10.36], ["M9", 87.21, 14.36], ["M9", 87.21, 18.36], ["M9", 87.21, 22.36], ["M9", 87.21, 26.36],
    ["M9", 92.61, 10.36], ["M9", 92.61, 14.36], ["M9", 92.61, 18.36], ["M9", 92.61, 22.36], ["M9", 92.61, 26.36],
    ["M9", 98.01, 10.36], ["M9", 98.01, 14.36], ["M9", 98.01, 18.36], ["M9", 98.01, 22.36], ["M9", 98.01, 26.36],
    ["M9", 87.21, 96.76], ["M9", 87.21, 100.76], ["M9", 87.21, 104.76], ["M9", 87.21, 108.76], ["M9", 87.21, 112.76],
    ["M9", 92.61, 96.76], ["M9", 92.61, 100.76], ["M9", 92.61, 104.76], ["M9", 92.61, 108.76], ["M9", 92.61, 112.76],
    ["M9", 98.01, 96.76], ["M9", 98.01, 100.76], ["M9", 98.01, 104.76], ["M9", 98.01, 108.76], ["M9", 98.01, 112.76],
    ["M9", 130.41, 53.56], ["M9", 130.41, 57.56], ["M9", 130.41, 61.56], ["M9", 130.41, 65.56], ["M9", 130.41, 69.56],
    ["M9", 135.81, 53.56], ["M9", 135.81, 57.56], ["M9", 135.81, 61.56], ["M9", 135.81, 65.56], ["M9", 135.81, 69.56],
    ["M9", 141.21, 53.56], ["M9", 141.21, 57.56], ["M9", 141.21, 61.56], ["M9", 141.21, 65.56], ["M9", 141.21, 69.56],
    ["M9", 130.41, 139.96], ["M9", 130.41, 143.96], ["M9", 130.41, 147.96], ["M9", 130.41, 151.96], ["M9", 130.41, 155.96],
    ["M9", 135.81, 139.96], ["M9", 135.81, 143.96], ["M9", 135.81, 147.96], ["M9", 135.81, 151.96], ["M9", 135.81, 155.96],
    ["M9", 141.21, 139.96], ["M9", 141.21, 143.96], ["M9", 141.21, 147.96], ["M9", 141.21, 151.96], ["M9", 141.21, 155.96],
    ["M9", 173.61, 10.36], ["M9", 173.61, 14.36], ["M9", 173.61, 18.36], ["M9", 173.61, 22.36], ["M9", 173.61, 26.36],
    ["M9", 179.01, 10.36], ["M9", 179.01, 14.36], ["M9", 179.01, 18.36], ["M9", 179.01, 22.36], ["M9", 179.01, 26.36],
    ["M9", 184.41, 10.36], ["M9", 184.41, 14.36], ["M9", 184.41, 18.36], ["M9", 184.41, 22.36], ["M9", 184.41, 26.36],
    ["M9", 173.61, 96.76], ["M9", 173.61, 100.76], ["M9", 173.61, 104.76], ["M9", 173.61, 108.76], ["M9", 173.61, 112.76],
    ["M9", 179.01, 96.76], ["M9", 179.01, 100.76], ["M9", 179.01, 104.76], ["M9", 179.01, 108.76], ["M9", 179.01, 112.76],
    ["M9", 184.41, 96.76], ["M9", 184.41, 100.76], ["M9", 184.41, 104.76], ["M9", 184.41, 108.76], ["M9", 184.41, 112.76],
    ["M9", 216.81, 53.56], ["M9", 216.81, 57.56], ["M9", 216.81, 61.56], ["M9", 216.81, 65.56], ["M9", 216.81, 69.56],
    ["M9", 222.21, 53.56], ["M9", 222.21, 57.56], ["M9", 222.21, 61.56], ["M9", 222.21, 65.56], ["M9", 222.21, 69.56],
    ["M9", 227.61, 53.56], ["M9", 227.61, 57.56], ["M9", 227.61, 61.56], ["M9", 227.61, 65.56], ["M9", 227.61, 69.56],
    ["M9", 216.81, 139.96], ["M9", 216.81, 143.96], ["M9", 216.81, 147.96], ["M9", 216.81, 151.96], ["M9", 216.81, 155.96],
    ["M9", 222.21, 139.96], ["M9", 222.21, 143.96], ["M9", 222.21, 147.96], ["M9", 222.21, 151.96], ["M9", 222.21, 155.96],
    ["M9", 227.61, 139.96], ["M9", 227.61, 143.96], ["M9", 227.61, 147.96], ["M9", 227.61, 151.96], ["M9", 227.61, 155.96],
]
sources.VSS = [
    ["M9", 3.51, 53.56], ["M9", 3.51, 57.56], ["M9", 3.51, 61.56], ["M9", 3.51, 65.56], ["M9", 3.51, 69.56],
    ["M9", 8.91, 53.56], ["M9", 8.91, 57.56], ["M9", 8.91, 61.56], ["M9", 8.91, 65.56], ["M9", 8.91, 69.56],
    ["M9", 14.31, 53.56], ["M9", 14.31, 57.56], ["M9", 14.31, 61.56], ["M9", 14.31, 65.56], ["M9", 14.31, 69.56],
    ["M9", 3.51, 139.96], ["M9", 3.51, 143.96], ["M9", 3.51, 147.96], ["M9", 3.51, 151.96], ["M9", 3.51, 155.96],
    ["M9", 8.91, 139.96], ["M9", 8.91, 143.96], ["M9", 8.91, 147.96], ["M9", 8.91, 151.96], ["M9", 8.91, 155.96],
    ["M9", 14.31, 139.96], ["M9", 14.31, 143.96], ["M9", 14.31, 147.96], ["M9", 14.31, 151.96], ["M9", 14.31, 155.96],
    ["M9", 46.71, 10.36], ["M9", 46.71, 14.36], ["M9", 46.71, 18.36], ["M9", 46.71, 22.36], ["M9", 46.71, 26.36],
    ["M9", 52.11, 10.36], ["M9", 52.11, 14.36], ["M9", 52.11, 18.36], ["M9", 52.11, 22.36], ["M9", 52.11, 26.36],
    ["M9", 57.51, 10.36], ["M9", 57.51, 14.36], ["M9", 57.51, 18.36], ["M9", 57.51, 22.36], ["M9", 57.51, 26.36],
    ["M9", 46.71, 96.76], ["M9", 46.71, 100.76], ["M9", 46.71, 104.76], ["M9", 46.71, 108.76], ["M9", 46.71, 112.76],
    ["M9", 52.11, 96.76], ["M9", 52.11, 100.76], ["M9", 52.11, 104.76], ["M9", 52.11, 108.76], ["M9", 52.11, 112.76],
    ["M9", 57.51, 96.76], ["M9", 57.51, 100.76], ["M9", 57.51, 104.76], ["M9", 57.51, 108.76], ["M9", 57.51, 112.76],
    ["M9", 89.91, 53.56], ["M9", 89.91, 57.56], ["M9", 89.91, 61.56], ["M9", 89.91, 65.56], ["M9", 89.91, 69.56],
    ["M9", 95.31, 53.56], ["M9", 95.31, 57.56], ["M9", 95.31, 61.56], ["M9", 95.31, 65.56], ["M9", 95.31, 69.56],
    ["M9", 100.71, 53.56], ["M9", 100.71, 57.56], ["M9", 100.71, 61.56], ["M9", 100.71, 65.56], ["M9", 100.71, 69.56],
    ["M9", 89.91, 139.96], ["M9", 89.91, 143.96], ["M9", 89.91, 147.96], ["M9", 89.91, 151.96], ["M9", 89.91, 155.96],
    ["M9", 95.31, 139.96], ["M9", 95.31, 143.96], ["M9", 95.31, 147.96], ["M9", 95.31, 151.96], ["M9", 95.31, 155.96],
    ["M9", 100.71, 139.96], ["M9", 100.71, 143.96], ["M9", 100.71, 147.96], ["M9", 100.71, 151.96], ["M9", 100.71, 155.96],
    ["M9", 133.11, 10.36], ["M9", 133.11, 14.36], ["M9", 133.11, 18.36], ["M9", 133.11, 22.36], ["M9", 133.11, 26.36],
    ["M9", 138.51, 10.36], ["M9", 138.51, 14.36], ["M9", 138.51, 18.36], ["M9", 138.51, 22.36], ["M9", 138.51, 26.36],
    ["M9", 143.91, 10.36], ["M9", 143.91, 14.36], ["M9", 143.91, 18.36], ["M9", 143.91, 22.36], ["M9", 143.91, 26.36],
    ["M9", 133.11, 96.76], ["M9", 133.11, 100.76], ["M9", 133.11, 104.76], ["M9", 133.11, 108.76], ["M9", 133.11, 112.76],
    ["M9", 138.51, 96.76], ["M9", 138.51, 100.76], ["M9", 138.51, 104.76], ["M9", 138.51, 108.76], ["M9", 138.51, 112.76],
    ["M9", 143.91, 96.76], ["M9", 143.91, 100.76], ["M9", 143.91, 104.76], ["M9", 143.91, 108.76], ["M9", 143.91, 112.76],
    ["M9", 176.31, 53.56], ["M9", 176.31, 57.56], ["M9", 176.31, 61.56], ["M9", 176.31, 65.56], ["M9", 176.31, 69.56],
    ["M9", 181.71, 53.56], ["M9", 181.71, 57.56], ["M9", 181.71, 61.56], ["M9", 181.71, 65.56], ["M9", 181.71, 69.56],
    ["M9", 187.11, 53.56], ["M9", 187.11, 57.56], ["M9", 187.11, 61.56], ["M9", 187.11, 65.56], ["M9", 187.11, 69.56],
    ["M9", 176.31, 139.96], ["M9", 176.31, 143.96], ["M9", 176.31, 147.96], ["M9", 176.31, 151.96], ["M9", 176.31, 155.96],
    ["M9", 181.71, 139.96], ["M9", 181.71, 143.96], ["M9", 181.71, 147.96], ["M9", 181.71, 151.96], ["M9", 181.71, 155.96],
    ["M9", 187.11, 139.96], ["M9", 187.11, 143.96], ["M9", 187.11, 147.96], ["M9", 187.11, 151.96], ["M9", 187.11, 155.96],
    ["M9", 219.51, 10.36], ["M9", 219.51, 14.36], ["M9", 219.51, 18.36], ["M9", 219.51, 22.36], ["M9", 219.51, 26.36],
    ["M9", 224.91, 10.36], ["M9", 224.91, 14.36], ["M9", 224.91, 18.36], ["M9", 224.91, 22.36], ["M9", 224.91, 26.36],
    ["M9", 219.51, 96.76], ["M9", 219.51, 100.76], ["M9", 219.51, 104.76], ["M9", 219.51, 108.76], ["M9", 219.51, 112.76],
    ["M9", 224.91, 96.76], ["M9", 224.91, 100.76], ["M9", 224.91, 104.76], ["M9", 224.91, 108.76], ["M9", 224.91, 112.76],
]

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
reason = "the core side loads the read data at the edge that flips its acknowledge toggle and holds it until the next request, through a core reset too, and pclk takes it only once the toggle is synchronized. A toggle that a core reset clears completes no access, because the reset state sent at the same edge reaches pclk through one stage fewer and ends the access with an error"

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
