include = "signoff/llr_port.limits.toml"
design = "design.json"
# About 100,000 cells a partition and 900,000 flat: every tool gets 4 times its usual time
patience = 4

[files]
synth = "build/llr_port/1_synth.v"
odb = "build/llr_port/final.odb"
gds = "build/llr_port/final.gds"

# Kit memories, inside the partitions
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Hardened partition, eight copies
[[macro]]
name = "llr_member"
lef = "build/llr_member/llr_member.lef"
gds = "build/llr_member/final.gds"
lib = { slow = "build/llr_member/llr_member_slow.lib", fast = "build/llr_member/llr_member_fast.lib", typical = "build/llr_member/llr_member_typical.lib" }

# Ports that the top's logic leaves constant or unread
[[allow]]
what = "constant_output"
names = ["apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register is wider than 28 bits but the port identifier 0x4C4C5201, whose bits 31, 29 and 28 are clear, and the members' registers are 20 bits wide, so those read bits are always low"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words and APB addresses them by byte, so bits 1:0 of the address are ignored, as the interface states"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/llr_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_port.shift.sdc"]

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones before floorplanning, and the chains of the top and its partitions are stitched to the scan ports after global placement"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through the two-flop reset synchronizers of reset_ctrl"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets inactive while it shifts"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_toggle", "u_apb.ack_toggle"]
reason = "the request and acknowledge toggles cross through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_write", "u_apb.hold_word", "u_apb.hold_wdata", "u_apb.resp_err", "u_apb.resp_rdata"]
reason = "the request's address and data, and the reply, are held while the toggle that announces them crosses"

[[crossing]]
scheme = "static"
from = ["u_member*.rpl_oslot"]
to = ["u_egress*.source_word_n"]
reason = "only bit 6 of rpl_oslot meets no clock: each partition ties it low, since a replay names one of the retry buffer's 64 frames on the 7-bit slot field"

[[crossing]]
scheme = "other"
from = ["apb_prdata[14]"]
to = ["scan_out"]
modes = ["func"]
reason = "the pclk scan chain ends at apb_prdata[14] and leaves by scan_out[36], whose output budget the SDC states against clk; in func mode scan_en is low and the tester reads no scan output, so nothing samples it"

# Every port that the specification's budgets leave out, and every port in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
