[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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

# scan and crossings
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps plain flops for scan flops and stitches the chains after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "request and acknowledge of the ring node's four-phase handshake, each through a two-flop lag_sync"

[[crossing]]
scheme = "reset"
from = ["core_reset_n"]
reason = "the core reset enters the ring domain through a lag_sync of its own, so that ring accesses answer not ready while it lasts"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_write", "u_ring_node.reg_address", "u_ring_node.reg_write_data"]
reason = "frame fields that the ring side holds while its request is up; the core side loads from them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data", "u_ring_node.valid_address"]
reason = "captured on the core side before the acknowledge rises and held until the request falls; the ring side loads them only on the synchronized acknowledge"
