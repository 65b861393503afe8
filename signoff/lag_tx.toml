include = "signoff/lag_tx.limits.toml"
design = "design.json"

[files]
synth = "build/lag_tx/1_synth.v"
def = "build/lag_tx/6_final.def"
gds = "build/lag_tx/6_final.gds"

[[macro]]
name = "lag_member"
lef = "build/lag_member/lag_member.lef"
gds = "build/lag_member/6_final.gds"
lib = { slow = "build/lag_member/lag_member_slow.lib", typical = "build/lag_member/lag_member_typical.lib", fast = "build/lag_member/lag_member_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = "tb/fakeram_256x64.sv"

[[macro]]
name = "fakeram7_256x32"
model = "tb/fakeram7_256x32.sv"

[[mode]]
name = "func"
sdc = ["constraints/lag_tx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lag_tx.sdc"]

# drivers and loads of every port, and the shift mode's budgets: the
# specification's budgets bind in func, and shift holds every port to the
# tightest of them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
