include = "signoff/lag_member.limits.toml"
design = "designs/lag_member.json"

[files]
synth = "build/lag_member/1_synth.v"
def = "build/lag_member/6_final.def"
gds = "build/lag_member/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = "tb/fakeram_256x64.sv"

[[macro]]
name = "fakeram7_256x32"
model = "tb/fakeram7_256x32.sv"

[[mode]]
name = "func"
sdc = ["constraints/lag_member.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lag_member.sdc"]

# port budgets of the partition: the spine gets 60% of the period on each
# boundary path, the MAC ports carry the top's 450 ps plus its port buffer
# and strip wire, and 6 ps of hold margin stays for flat timing
[[timing.port]]
name = "*"
input_ns = [-0.006, 0.475]
output_ns = [-0.006, 0.475]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "wr_*"
input_ns = [-0.006, 0.54]

[[timing.port]]
name = "respray_req_*"
input_ns = [-0.006, 0.54]

[[timing.port]]
name = "respray_*"
output_ns = [-0.006, 0.54]

[[timing.port]]
name = "status_*"
output_ns = [-0.006, 0.54]

[[timing.port]]
name = "scan_*"
input_ns = [-0.006, 0.54]
output_ns = [-0.006, 0.54]

[[timing.port]]
name = "ring_in_*"
input_ns = [-0.006, 6.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [-0.006, 6.0]
