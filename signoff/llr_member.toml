include = "signoff/llr_member.limits.toml"
design = "designs/llr_member.json"
# About 100,000 cells a partition and 900,000 flat: every tool gets 3 times its usual time
patience = 3

[files]
synth = "build/llr_member/1_synth.v"
odb = "build/llr_member/final.odb"
gds = "build/llr_member/final.gds"

# Kit memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Ports that the partition's logic leaves constant or unread
[[allow]]
what = "constant_output"
names = ["reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[23]", "reg_rdata[24]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "the register bus is 32 bits wide at every partition, and a member's registers are 20 bits wide; the upper read bits are tied low"

[[allow]]
what = "constant_output"
names = ["rpl_oslot[6]"]
reason = "a replay names one of the retry buffer's 64 frames, a 6-bit index, on the port's 7-bit slot field; the top bit is zero"

[[allow]]
what = "unread_input"
names = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register bus is 32 bits wide at every partition, and a member's registers are 20 bits wide; the upper write bits are not stored"

[[allow]]
what = "unread_input"
names = ["rpl_done_oslot[6]"]
reason = "a finished replay names one of the retry buffer's 64 frames, a 6-bit index, on the port's 7-bit slot field; the top bit is not needed"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/llr_member.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_member.shift.sdc"]

# Scan, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones before floorplanning and are stitched into chains after global placement"

# Port budgets, shared out from the top's
# Member lanes pass the top by wire alone, so they get the top's 430 ps and 20 ps for the top's wire.
[[timing.port]]
name = "mrx_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "mtx_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Spine ports are register to register across up to 560 um of the top: 600 ps for the top, 330 ps inside the partition.
[[timing.port]]
name = "etx_*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rls_*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rdat_*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rpl_*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every other port, and every port in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
