# repair on extracted parasitics: limits, hold and setup, then the router
# again on what changed; the clock tree stays as built
repair_routed_timing -rounds 2 -hold_margin 2 -repair_args {-skip_last_gasp} \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
