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

# hand-off SDC of each level, mode and corner, with the port delays resolved
# to numbers, each read back against the source constraints
HANDOFF_TIMING = $(BUILD)/handoff_timing
HANDOFF_THREADS = 4
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_TOLERANCE = 0.5
HANDOFF_RUNS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_READBACKS = $(foreach level,lag_member lag_tx,$(foreach run,$(HANDOFF_RUNS),$(HANDOFF_TIMING)/$(level)/$(run).readback.csv))
.SECONDARY: $(HANDOFF_READBACKS:.readback.csv=.sdc)

HANDOFF_LEFS_lag_member = $(ASAP7_CELL_LEFS) $(ASAP7_SRAM_LEFS)
HANDOFF_LEFS_lag_tx = $(TOP_CELL_LEFS) $(MEMBER_LEF)
HANDOFF_LIBS_lag_member = $(call ASAP7_CORNER_LIBS,$(TOP_CORNER_$(1))) $(ASAP7_SRAM_LIBS)
HANDOFF_LIBS_lag_tx = $(call TOP_CORNER_LIBS,$(TOP_CORNER_$(1))) $(BUILD)/lag_member/lag_member_$(1).lib
HANDOFF_SESSION = flow/handoff/session.tcl

# level, then mode_corner
handoff_mode = $(word 1,$(subst _, ,$(2)))
handoff_corner = $(word 2,$(subst _, ,$(2)))
handoff_env = SIGNOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(TOP_CORNER_$(handoff_corner)) \
	HANDOFF_LEVEL=$(1) HANDOFF_THREADS=$(HANDOFF_THREADS) TECH_LEF=$(ASAP7_TECH_LEF) \
	HANDOFF_LEFS='$(HANDOFF_LEFS_$(1))' HANDOFF_LIBS='$(call HANDOFF_LIBS_$(1),$(handoff_corner))' \
	HANDOFF_NETLIST=$(BUILD)/$(1)/6_final.v HANDOFF_SPEF=$(BUILD)/$(1)/6_final.spef

$(HANDOFF_TIMING)/lag_member/%.sdc: $(MEMBER_VIEWS) constraints/lag_member.sdc flow/handoff/sdc.tcl $(HANDOFF_SESSION)
	@mkdir -p $(@D)
	$(call handoff_env,lag_member,$*) HANDOFF_SOURCE_SDC=constraints/lag_member.sdc \
	HANDOFF_SDC=$@ HANDOFF_SLACKS=$(@:.sdc=.source.csv) \
	$(PLACE_AND_ROUTE) flow/handoff/sdc.tcl > $(@:.sdc=.log) 2>&1

$(HANDOFF_TIMING)/lag_tx/%.sdc: $(TOP_VIEWS) $(MEMBER_VIEWS) constraints/lag_tx.sdc flow/handoff/sdc.tcl $(HANDOFF_SESSION)
	@mkdir -p $(@D)
	$(call handoff_env,lag_tx,$*) HANDOFF_SOURCE_SDC=constraints/lag_tx.sdc \
	HANDOFF_SDC=$@ HANDOFF_SLACKS=$(@:.sdc=.source.csv) \
	$(PLACE_AND_ROUTE) flow/handoff/sdc.tcl > $(@:.sdc=.log) 2>&1

# the written SDC alone, in a session of its own
$(HANDOFF_TIMING)/%.readback.csv: $(HANDOFF_TIMING)/%.sdc flow/handoff/readback.tcl $(HANDOFF_SESSION)
	$(call handoff_env,$(patsubst %/,%,$(dir $*)),$(notdir $*)) HANDOFF_SDC=$< HANDOFF_SLACKS=$@.new \
	$(PLACE_AND_ROUTE) flow/handoff/readback.tcl > $(HANDOFF_TIMING)/$*.readback.log 2>&1
	mv $@.new $@

.PHONY: handoff-sdc handoff-tables
handoff-sdc: $(HANDOFF_READBACKS)
	$(PYTHON) scripts/handoff/readback.py --timing $(HANDOFF_TIMING) --runs $(HANDOFF_RUNS) \
	  --tolerance $(HANDOFF_TOLERANCE) --out $(HANDOFF_TIMING)/readback.rst

# tables that the integration notes include; the top times its scan ports in
# shift mode only
HANDOFF_TABLE_RUNS = $(foreach level,lag_member lag_tx,$(foreach run,$(HANDOFF_RUNS),$(HANDOFF_TIMING)/$(level)/$(run).sdc))
HANDOFF_TOP_LOG ?= $(BUILD)/lag_tx/3_place.log
handoff-tables: $(HANDOFF_TABLE_RUNS)
	$(PYTHON) scripts/handoff/tables.py --timing $(HANDOFF_TIMING) --corners $(HANDOFF_CORNERS) \
	  --member-chains $(BUILD)/lag_member/scan_chains.txt --top-log $(HANDOFF_TOP_LOG) --out doc/handoff

handoff: $(MEMBER_VIEWS) $(TOP_VIEWS) handoff-sdc
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/lag_member $(HANDOFF_DIR)/lag_tx
	for level in lag_member lag_tx; do \
	  cp $(BUILD)/$$level/6_final.gds $(HANDOFF_DIR)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/6_final.v $(HANDOFF_DIR)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/6_final.spef $(HANDOFF_DIR)/$$level/$$level.spef; \
	  cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$$level\_*.lib $(HANDOFF_DIR)/$$level/; \
	  for run in $(HANDOFF_RUNS); do \
	    cp $(HANDOFF_TIMING)/$$level/$$run.sdc $(HANDOFF_DIR)/$$level/$$level\_$$run.sdc; \
	  done; \
	done
	cp $(HANDOFF_TIMING)/readback.rst $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	git rev-parse HEAD >> $(HANDOFF_DIR)/MANIFEST

# every level from its sources to GDS, then the sign-off command at each level
# and the project's own checks; every step runs, and any failure fails the
# target. The partition's sign-off runs beside the top's flow, and the
# checks that need no sign-off report run beside the top's sign-off.
signoff:
	@failed=0; \
	run() { echo "== $$*"; "$$@" || { echo "FAILED: $$*"; failed=1; }; }; \
	run $(MAKE) member-abstract member-final; \
	signoff run signoff/lag_member.toml -j $(SIGNOFF_JOBS) --record > $(BUILD)/signoff_lag_member.log 2>&1 & member=$$!; \
	run $(MAKE) top-final top-views; \
	echo "== signoff run signoff/lag_member.toml"; \
	wait $$member || { echo "FAILED: signoff run signoff/lag_member.toml"; failed=1; }; \
	cat $(BUILD)/signoff_lag_member.log; \
	signoff run signoff/lag_tx.toml -j $(SIGNOFF_JOBS) --record > $(BUILD)/signoff_lag_tx.log 2>&1 & top=$$!; \
	run $(MAKE) scan-shift; \
	run $(MAKE) equivalence; \
	run $(MAKE) flat-timing; \
	run $(MAKE) bench; \
	echo "== signoff run signoff/lag_tx.toml"; \
	wait $$top || { echo "FAILED: signoff run signoff/lag_tx.toml"; failed=1; }; \
	cat $(BUILD)/signoff_lag_tx.log; \
	run $(MAKE) check-targets; \
	run $(MAKE) handoff; \
	exit $$failed
