# hold and setup on extracted parasitics, since the global routes read hold
# up to 7 ps better at FF than extraction does; the tool routes and extracts
# again after each round and takes back rounds that lose
repair_routed_timing -hold_margin $::env(HOLD_MARGIN) -extract_args [list -ext_model_file $::env(RCX_RULES)]
