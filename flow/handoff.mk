HANDOFF_DIR = $(BUILD)/handoff
SIGNOFF_JOBS ?= 4

# hand-off views of both levels, under the names that chip integration reads
MEMBER_VIEWS = $(addprefix $(BUILD)/lag_member/,6_final.gds 6_final.v 6_final.spef lag_member.lef \
	lag_member_slow.lib lag_member_typical.lib lag_member_fast.lib)
TOP_VIEWS = $(addprefix $(BUILD)/lag_tx/,6_final.gds 6_final.v 6_final.spef lag_tx.lef \
	lag_tx_slow.lib lag_tx_typical.lib lag_tx_fast.lib)

# the final stage of each level writes its netlist and parasitics beside
# its database
$(BUILD)/lag_member/6_final.v $(BUILD)/lag_member/6_final.spef: $(BUILD)/lag_member/6_final.odb
$(BUILD)/lag_tx/6_final.v $(BUILD)/lag_tx/6_final.spef: $(BUILD)/lag_tx/6_final.odb
$(BUILD)/lag_member/lag_member_slow.lib: $(BUILD)/lag_member/lag_member.lef

.PHONY: handoff top-views signoff
top-views: $(BUILD)/lag_tx/lag_tx.lef $(BUILD)/lag_tx/lag_tx_slow.lib $(BUILD)/lag_tx/lag_tx_typical.lib $(BUILD)/lag_tx/lag_tx_fast.lib

# the top's own views, one corner per session, from the routed database
$(BUILD)/lag_tx/views.inputs: $(BUILD)/lag_tx/6_final.odb top-inputs
	$(call top_stamp,$< $(BUILD)/lag_tx/6_final.spef $(TOP_SDC) flow/handoff/top_view.tcl $(MEMBER_LEF) \
	  $(BUILD)/lag_member/lag_member_slow.lib $(BUILD)/lag_member/lag_member_typical.lib $(BUILD)/lag_member/lag_member_fast.lib,$(TOP_VTS))

$(BUILD)/lag_tx/lag_tx.lef: $(BUILD)/lag_tx/lag_tx_slow.lib

$(BUILD)/lag_tx/lag_tx_%.lib: $(BUILD)/lag_tx/views.inputs
	$(TOP_ENV) VIEW_NAME=$* VIEW_LIBS='$(call TOP_CORNER_LIBS,$(TOP_CORNER_$*))' \
	VIEW_MEMBER_LIB=$(BUILD)/lag_member/lag_member_$*.lib \
	$(TOP_PLACE_AND_ROUTE) flow/handoff/top_view.tcl > $(BUILD)/lag_tx/view_$*.log 2>&1

TOP_CORNER_slow = SS
TOP_CORNER_typical = TT
TOP_CORNER_fast = FF
TOP_CORNER_LIBS = $(foreach vt,$(TOP_VTS),\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

handoff: $(MEMBER_VIEWS) $(TOP_VIEWS)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/lag_member $(HANDOFF_DIR)/lag_tx
	for level in lag_member lag_tx; do \
	  cp $(BUILD)/$$level/6_final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/6_final.v $(HANDOFF_DIR)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/6_final.spef $(HANDOFF_DIR)/$$level/$$level.spef; \
	  cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$$level\_*.lib $(HANDOFF_DIR)/$$level/; \
	  cp constraints/$$level.sdc $(HANDOFF_DIR)/$$level/$$level.sdc; \
	done
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	git rev-parse HEAD >> $(HANDOFF_DIR)/MANIFEST

# every level from its sources to GDS, then the sign-off command at each level
# and the project's own checks; every step runs, and any failure fails the target
signoff:
	@failed=0; \
	run() { echo "== $$*"; "$$@" || { echo "FAILED: $$*"; failed=1; }; }; \
	run $(MAKE) member-abstract member-final; \
	run $(MAKE) top-final top-views; \
	run signoff run signoff/lag_member.toml -j $(SIGNOFF_JOBS) --record; \
	run signoff run signoff/lag_tx.toml -j $(SIGNOFF_JOBS) --record; \
	run $(MAKE) scan-shift; \
	run $(MAKE) equivalence; \
	run $(MAKE) flat-timing; \
	run $(MAKE) bench; \
	run $(MAKE) check-targets; \
	run $(MAKE) handoff; \
	exit $$failed
