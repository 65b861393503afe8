source flow/handoff/session.tcl

# the written SDC alone, with no helper loaded
read_constraints $::env(HANDOFF_SDC)
write_slacks $::env(HANDOFF_SLACKS)
