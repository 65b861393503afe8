include = ["signoff/lag_member.limits.toml", "signoff/lag_member.partition.toml"]
design = "designs/lag_member.json"

# a run may judge a copy of the layout: -D layout=FOLDER
[vars]
layout = "build/lag_member"
