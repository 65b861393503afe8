include = "signoff/lag_tx4.limits.toml"
design = "designs/lag_tx4.json"
patience = 10

# The partition is the released one, read from its hand-off folder; its own
# sign-off run serves both tops.
[vars]
layout = "build/lag_tx4"
member = "build/handoff/lag_member"
member_run = "build/signoff/lag_member"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[macro]]
name = "lag_member"
lef = "$member/lag_member.lef"
gds = "$member/lag_member.gds"
lib = { slow = "$member/lag_member_slow.lib", typical = "$member/lag_member_typical.lib", fast = "$member/lag_member_fast.lib" }
report = "$member_run/report.json"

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

# scan and crossings
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps plain flops for scan flops and stitches the chains after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_port.u_hub.u_ring_node.request", "u_port.u_hub.u_ring_node.acknowledge"]
reason = "request and acknowledge of the hub ring node's four-phase handshake, each through a two-flop lag_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "the asynchronous reset ports, each into a two-flop synchronizer in the hub's reset control"

[[crossing]]
scheme = "reset"
from = ["u_port.u_hub.u_reset_control.core_rst_n"]
reason = "the synchronized core reset enters the ring domain through a lag_sync of its own, so that ring accesses answer not ready while it lasts"

[[crossing]]
scheme = "qualified"
from = ["u_port.u_hub.u_ring_node.reg_write", "u_port.u_hub.u_ring_node.reg_address", "u_port.u_hub.u_ring_node.reg_write_data"]
reason = "frame fields that the ring side holds while its request is up; the core side loads from them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_port.u_hub.u_ring_node.read_data", "u_port.u_hub.u_ring_node.valid_address"]
reason = "captured on the core side before the acknowledge rises and held until the request falls; the ring side loads them only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "func mode holds scan_en low, so no register of a partition loads from its scan inputs; shift mode times the scan ports against their own clocks"

