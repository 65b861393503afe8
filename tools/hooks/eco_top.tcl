# hold alone, with the margin of the clock tree stage's shift repair
repair_routed_timing -rounds 1 -hold_margin 2 -skip_design \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
