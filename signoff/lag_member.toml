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
