{
 "top": "lag_tx4",
 "files": [
  "rtl/lag_aging.sv",
  "rtl/lag_clock_gate.sv",
  "rtl/lag_corridor.sv",
  "rtl/lag_corridor_row.sv",
  "rtl/lag_credit_pools.sv",
  "rtl/lag_drain.sv",
  "rtl/lag_hub.sv",
  "rtl/lag_hub_registers.sv",
  "rtl/lag_member.sv",
  "rtl/lag_member_health.sv",
  "rtl/lag_member_link.sv",
  "rtl/lag_member_registers.sv",
  "rtl/lag_member_write.sv",
  "rtl/lag_pick.sv",
  "rtl/lag_rank.sv",
  "rtl/lag_replay_buffer.sv",
  "rtl/lag_replay_decode.sv",
  "rtl/lag_reset_control.sv",
  "rtl/lag_respray_control.sv",
  "rtl/lag_respray_queue.sv",
  "rtl/lag_ring_node.sv",
  "rtl/lag_secded_decode_32_26.sv",
  "rtl/lag_secded_decode_72_64.sv",
  "rtl/lag_secded_encode_32_26.sv",
  "rtl/lag_secded_encode_72_64.sv",
  "rtl/lag_skid_buffer.sv",
  "rtl/lag_sram_256x32.sv",
  "rtl/lag_sram_256x64.sv",
  "rtl/lag_sync.sv",
  "rtl/lag_tx.sv",
  "rtl/lag_tx4.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.9,
   "target_ns": 0.9
  },
  {
   "port": "ring_clk",
   "period_ns": 10,
   "target_ns": 10
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lag_tx4_tb",
  "files": [
   "model/lag_tx_model.sv",
   "tb/lag_far_end.sv",
   "tb/lag_tx_probes.sv",
   "tb/lag_tx_env.sv",
   "tb/lag_tx4_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=link_down",
   "+test=credit_timeout",
   "+test=all_fail",
   "+test=rejoin",
   "+test=congestion",
   "+test=rebalance",
   "+test=starve",
   "+test=errors",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=registers"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/lag_tx_model.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x32",
  "lag_member"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top.mk",
  "sdc": [
   "constraints/lag_tx.sdc"
  ]
 },
 "goal": {
  "figure": "tx_bits_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
