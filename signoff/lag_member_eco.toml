# the partition after the first-error capture ECO, judged against the
# released routed layout that the ECO started from
include = ["signoff/lag_member.limits.toml", "signoff/lag_member.partition.toml", "signoff/lag_member_eco.except.toml"]
name = "lag_member"
design = "designs/lag_member.json"

[vars]
layout = "build/lag_member_eco"

[frozen]
start = "build/lag_member/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
