BENCH_DIR := $(BUILD)/bench
BENCH_RUNS := workload link_down credit_timeout all_fail rejoin congestion rebalance starve errors core_reset ring_reset registers \
	ready_drop ready_toggle ready_reset
BENCH_MEMBER_RUNS := workload link_down rejoin
BENCH_MEMBER_COUNTS := 4 6
BENCH_PERIOD := +period_ns=0.9

# clock gate cell model, read where the platform keeps it
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v

BENCH_SOURCES := $(wildcard rtl/*.sv) tb/fakeram_256x64.sv tb/fakeram7_256x32.sv $(CELL_MODELS) \
	model/lag_tx_model.sv tb/lag_far_end.sv tb/lag_tx_probes.sv tb/lag_tx_env.sv

.PHONY: bench bench-tx4 bench-members bench-xcheck bench-variants

$(BENCH_DIR)/%.f: $(BENCH_SOURCES) tb/%.sv
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_SOURCES) tb/$*.sv > $@

# a run passes when its log ends with BENCH PASS and the simulator exits cleanly
define bench_check
	if $(1) && [ "$$(tail -n 1 $(2))" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(2); then \
	  echo "PASS $(3)"; \
	else \
	  echo "FAIL $(3): $$(grep -m 1 -E 'ERROR|error' $(2))"; failed=1; \
	fi
endef

bench: $(BENCH_DIR)/lag_tx_tb.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(call bench_check,$(call simulate,$<,lag_tx_tb,+test=$$run $(BENCH_PERIOD),$(BENCH_DIR)/$$run.log),$(BENCH_DIR)/$$run.log,$$run); \
	done; \
	exit $$failed

# the four-member derivative runs the same list through its own top
bench-tx4: $(BENCH_DIR)/lag_tx4_tb.f
	@mkdir -p $(BENCH_DIR)/lag_tx4; \
	failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/lag_tx4/$$run.log; \
	  $(call bench_check,$(call simulate,$<,lag_tx4_tb,+test=$$run $(BENCH_PERIOD),$$log),$$log,$$run on lag_tx4); \
	done; \
	exit $$failed

bench-members: $(BENCH_DIR)/lag_tx_members_tb.f
	@failed=0; \
	for members in $(BENCH_MEMBER_COUNTS); do \
	  for run in $(BENCH_MEMBER_RUNS); do \
	    log=$(BENCH_DIR)/members_$${members}_$$run.log; \
	    $(call bench_check,$(call simulate,$<,lag_tx_members_tb,$(call sim_parameter,MEMBERS,$$members) +test=$$run $(BENCH_PERIOD),$$log),$$log,$$run with $$members members); \
	  done; \
	done; \
	exit $$failed

bench-xcheck: $(BENCH_DIR)/lag_tx_xcheck_tb.f
	@failed=0; \
	$(call bench_check,$(call simulate,$<,lag_tx_xcheck_tb,+test=workload $(BENCH_PERIOD),$(BENCH_DIR)/xcheck.log),$(BENCH_DIR)/xcheck.log,unknown control outputs after reset); \
	exit $$failed

# the core reset run with the far end's own training rule, then with each earlier rule that the
# message model refuted, which must fail with the port reset held at the reset that reproduces
# its counterexample
BENCH_VARIANTS := narrow:00000001 in_reset:11111111

bench-variants: $(BENCH_DIR)/lag_tx_tb.f
	@failed=0; \
	log=$(BENCH_DIR)/core_reset_after_reset.log; \
	$(call bench_check,$(call simulate,$<,lag_tx_tb,+test=core_reset +train_rule=after_reset $(BENCH_PERIOD),$$log),$$log,core_reset with the after_reset training rule); \
	for variant in $(BENCH_VARIANTS); do \
	  rule=$${variant%%:*}; links=$${variant#*:}; \
	  log=$(BENCH_DIR)/core_reset_$$rule.log; \
	  expected="the port reset still holds 2000 cycles after a core reset in which links $$links trained and dropped"; \
	  $(call simulate,$<,lag_tx_tb,+test=core_reset +train_rule=$$rule $(BENCH_PERIOD),$$log); \
	  if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && grep -q "errors, the first: $$expected" $$log; then \
	    echo "PASS core_reset fails with the $$rule training rule: $$expected"; \
	  elif [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "FAIL core_reset passed with the $$rule training rule"; failed=1; \
	  else \
	    echo "FAIL core_reset with the $$rule training rule: $$(grep -m 1 'errors, the first' $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed
