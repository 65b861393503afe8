MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR := rumur
RUMUR_OPTIONS := --threads $(MODEL_THREADS) --deadlock-detection off --pack-state off
MODEL_CC := cc -O2 -mcx16

# checks: name, model, constant overrides
MODEL_CHECKS := \
  messages:messages: \
  messages_aging:messages:AGING=true,CORE_RESETS=0,CHECK_LIVENESS=false,FLITS=1 \
  credit_pipeline:credit_pipeline:

# rules that must fail with a counterexample
MODEL_BAD_CHECKS := \
  messages_plan_rejoin:messages:REJOIN_OWN_LINK=false \
  messages_drop_queued_copies:messages:QUEUED_COPIES=2 \
  messages_reset_per_link:messages:RESET_BARRIER=false \
  messages_reset_clear_once:messages:RESET_BARRIER=false,CLEAR_ONCE=true \
  messages_reset_flag_kept:messages:FLAG_RESET=false,TRAIN_ANY_DOWN=false \
  messages_reset_train_narrow:messages:TRAIN_ANY_DOWN=false \
  messages_reset_train_in_reset:messages:ONCE_AFTER_RESET=false \
  messages_release_seen_down:messages:BARRIER_ALL_DOWN=false \
  messages_one_link_report:messages:AGING=true,CORE_RESETS=0,CHECK_LIVENESS=false,FLITS=1,REPORT_EVERY_LINK=false \
  pipeline_rebalance_last_credit:credit_pipeline:REBALANCE_MINIMUM=1,REBALANCE_MARGIN=1 \
  pipeline_alternate_order:credit_pipeline:PRIORITY_BIT=false \
  pipeline_cap_per_writer:credit_pipeline:MOVE_ON_REPORT=true \
  pipeline_move_unchecked:credit_pipeline:MOVE_RECHECK=false

.PHONY: model model-bad model-tool

model-tool:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "model: no C compiler"; exit 1; }

# write the variant, generate and compile the checker, run it under the time limit
define model_checks
	@mkdir -p $(MODEL_DIR)
	@rm -f $(MODEL_DIR)/$(1).summary
	@set -e; \
	for check in $(2); do \
	  name=$$(echo $$check | cut -d: -f1); \
	  source=$$(echo $$check | cut -d: -f2); \
	  overrides=$$(echo $$check | cut -d: -f3 | tr , ' '); \
	  work=$(MODEL_DIR)/$$name; \
	  cp model/$$source.m $$work.m; \
	  for item in $$overrides; do \
	    key=$${item%%=*}; value=$${item#*=}; \
	    test $$(grep -c "^  $$key: " $$work.m) -eq 1 || { echo "model: $$name has no constant $$key"; exit 1; }; \
	    sed -i "s/^  $$key: .*;/  $$key: $$value;/" $$work.m; \
	  done; \
	  $(RUMUR) $(RUMUR_OPTIONS) --output $$work.c $$work.m; \
	  $(MODEL_CC) -o $$work $$work.c -lpthread; \
	  status=0; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $$work > $$work.log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $$work.log | tail -1 | sed 's/^[[:space:]]*//; s/ rules fired.*//'); \
	  if [ $$status -eq 124 ]; then verdict=timeout; \
	  elif [ $$status -eq 0 ] && grep -q "No error found" $$work.log; then verdict=pass; \
	  elif grep -q "error(s) found" $$work.log; then verdict=counterexample; \
	  else verdict=crash; fi; \
	  printf '%-32s %-15s %-36s %s s\n' $$name $$verdict "$$states" $$seconds | tee -a $(MODEL_DIR)/$(1).summary; \
	  grep -E -i '(invariant|liveness property|assertion) .*(failed|violated)|^[[:space:]]*".*"$$' $$work.log | head -2 || true; \
	  if [ $(1) = good ]; then test $$verdict = pass; else test $$verdict = counterexample; fi; \
	done
endef

model: model-tool
	$(call model_checks,good,$(MODEL_CHECKS))

model-bad: model-tool
	$(call model_checks,bad,$(MODEL_BAD_CHECKS))
