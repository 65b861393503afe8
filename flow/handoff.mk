HANDOFF_DIR = $(BUILD)/handoff
SIGNOFF_JOBS ?= 4

# hand-off views of the partition and of the top level that TOP_LEVEL names,
# under the names that chip integration reads. MEMBER_VARIANT=eco gives the
# ECO'd partition's and the ECO stage's, with timing runs of their own.
MEMBER_VIEWS = $(addprefix $(MEMBER_VIEW_BUILD)/,6_final.gds 6_final.v 6_final.spef lag_member.lef \
	lag_member_slow.lib lag_member_typical.lib lag_member_fast.lib)
TOP_VIEWS = $(addprefix $(TOP_STAGE_BUILD)/,6_final.gds 6_final.v 6_final.spef $(TOP_LEVEL).lef \
	$(TOP_LEVEL)_slow.lib $(TOP_LEVEL)_typical.lib $(TOP_LEVEL)_fast.lib)

# the final stage of each level writes its netlist and parasitics beside
# its database
$(BUILD)/lag_member/6_final.v $(BUILD)/lag_member/6_final.spef: $(BUILD)/lag_member/6_final.odb
$(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb
$(BUILD)/lag_member/lag_member_slow.lib: $(BUILD)/lag_member/lag_member.lef

.PHONY: handoff member-handoff top-views signoff
top-views: $(addprefix $(TOP_STAGE_BUILD)/$(TOP_LEVEL),.lef _slow.lib _typical.lib _fast.lib)

# the top's own views, one corner per session, from the routed database
$(TOP_STAGE_BUILD)/views.inputs: $(TOP_STAGE_BUILD)/6_final.odb $(TOP_STAGE_BUILD)/6_final.spef top-inputs
	$(call top_stamp,$< $(TOP_STAGE_BUILD)/6_final.spef $(TOP_SDC) flow/handoff/top_view.tcl $(MEMBER_LEF) \
	  $(MEMBER_LIB) $(MEMBER_TYPICAL_LIB) $(MEMBER_FAST_LIB),$(TOP_VTS))

$(TOP_STAGE_BUILD)/$(TOP_LEVEL).lef: $(TOP_STAGE_BUILD)/$(TOP_LEVEL)_slow.lib

$(TOP_STAGE_BUILD)/$(TOP_LEVEL)_%.lib: $(TOP_STAGE_BUILD)/views.inputs
	$(TOP_ENV) TOP_BUILD=$(TOP_STAGE_BUILD) VIEW_NAME=$* VIEW_LIBS='$(call TOP_CORNER_LIBS,$(TOP_CORNER_$*))' \
	VIEW_MEMBER_LIB=$(MEMBER_VIEW_DIR)/lag_member_$*.lib \
	$(TOP_PLACE_AND_ROUTE) flow/handoff/top_view.tcl > $(TOP_STAGE_BUILD)/view_$*.log 2>&1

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
HANDOFF_TIMING = $(BUILD)/handoff_timing$(if $(filter eco,$(MEMBER_VARIANT)),_eco)
HANDOFF_THREADS = 4
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typical fast
HANDOFF_TOLERANCE = 0.5
HANDOFF_RUNS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_LEVELS = lag_member $(TOP_LEVEL)
HANDOFF_READBACKS = $(foreach level,$(HANDOFF_LEVELS),$(foreach run,$(HANDOFF_RUNS),$(HANDOFF_TIMING)/$(level)/$(run).readback.csv))
.SECONDARY: $(HANDOFF_READBACKS:.readback.csv=.sdc)

HANDOFF_LEFS_lag_member = $(ASAP7_CELL_LEFS) $(ASAP7_SRAM_LEFS)
HANDOFF_LEFS_$(TOP_LEVEL) = $(TOP_CELL_LEFS) $(MEMBER_LEF)
HANDOFF_LIBS_lag_member = $(call ASAP7_CORNER_LIBS,$(TOP_CORNER_$(1))) $(ASAP7_SRAM_LIBS)
HANDOFF_LIBS_$(TOP_LEVEL) = $(call TOP_CORNER_LIBS,$(TOP_CORNER_$(1))) $(MEMBER_VIEW_DIR)/lag_member_$(1).lib
HANDOFF_SESSION = flow/handoff/session.tcl

# level, then mode_corner
handoff_mode = $(word 1,$(subst _, ,$(2)))
handoff_corner = $(word 2,$(subst _, ,$(2)))
handoff_env = SIGNOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(TOP_CORNER_$(handoff_corner)) \
	HANDOFF_LEVEL=$(1) HANDOFF_THREADS=$(HANDOFF_THREADS) TECH_LEF=$(ASAP7_TECH_LEF) \
	HANDOFF_LEFS='$(HANDOFF_LEFS_$(1))' HANDOFF_LIBS='$(call HANDOFF_LIBS_$(1),$(handoff_corner))' \
	HANDOFF_NETLIST=$(HANDOFF_BUILD_$(1))/6_final.v HANDOFF_SPEF=$(HANDOFF_BUILD_$(1))/6_final.spef
HANDOFF_BUILD_lag_member = $(MEMBER_VIEW_BUILD)
HANDOFF_BUILD_$(TOP_LEVEL) = $(TOP_STAGE_BUILD)

$(HANDOFF_TIMING)/lag_member/%.sdc: $(MEMBER_VIEWS) constraints/lag_member.sdc flow/handoff/sdc.tcl $(HANDOFF_SESSION)
	@mkdir -p $(@D)
	$(call handoff_env,lag_member,$*) HANDOFF_SOURCE_SDC=constraints/lag_member.sdc \
	HANDOFF_SDC=$@ HANDOFF_SLACKS=$(@:.sdc=.source.csv) \
	$(PLACE_AND_ROUTE) flow/handoff/sdc.tcl > $(@:.sdc=.log) 2>&1

$(HANDOFF_TIMING)/$(TOP_LEVEL)/%.sdc: $(TOP_VIEWS) $(MEMBER_LEF) $(MEMBER_LIB) $(MEMBER_TYPICAL_LIB) $(MEMBER_FAST_LIB) $(TOP_SDC) flow/handoff/sdc.tcl $(HANDOFF_SESSION)
	@mkdir -p $(@D)
	$(call handoff_env,$(TOP_LEVEL),$*) HANDOFF_SOURCE_SDC=$(TOP_SDC) \
	HANDOFF_SDC=$@ HANDOFF_SLACKS=$(@:.sdc=.source.csv) \
	$(PLACE_AND_ROUTE) flow/handoff/sdc.tcl > $(@:.sdc=.log) 2>&1

# the written SDC alone, in a session of its own
$(HANDOFF_TIMING)/%.readback.csv: $(HANDOFF_TIMING)/%.sdc flow/handoff/readback.tcl $(HANDOFF_SESSION)
	$(call handoff_env,$(patsubst %/,%,$(dir $*)),$(notdir $*)) HANDOFF_SDC=$< HANDOFF_SLACKS=$@.new \
	$(PLACE_AND_ROUTE) flow/handoff/readback.tcl > $(HANDOFF_TIMING)/$*.readback.log 2>&1
	mv $@.new $@

.PHONY: handoff-sdc handoff-tables
handoff-sdc: $(HANDOFF_READBACKS)
	$(PYTHON) scripts/handoff/readback.py --timing $(HANDOFF_TIMING) --levels $(HANDOFF_LEVELS) --runs $(HANDOFF_RUNS) \
	  --tolerance $(HANDOFF_TOLERANCE) --out $(HANDOFF_TIMING)/readback_$(TOP_LEVEL).rst

# tables that the integration notes include; the top times its scan ports in
# shift mode only
HANDOFF_TABLE_RUNS = $(foreach level,$(HANDOFF_LEVELS),$(foreach run,$(HANDOFF_RUNS),$(HANDOFF_TIMING)/$(level)/$(run).sdc))
HANDOFF_TOP_LOG ?= $(TOP_BUILD)/3_place.log
HANDOFF_TABLES_lag_tx = doc/handoff
ifeq ($(TOP_STAGE_BUILD),$(TOP_BUILD))
HANDOFF_TABLES = $(or $(HANDOFF_TABLES_$(TOP_LEVEL)),doc/handoff_$(TOP_LEVEL))
else
HANDOFF_TABLES = $(TOP_STAGE_BUILD)/handoff_tables
endif
handoff-tables: $(HANDOFF_TABLE_RUNS)
	$(PYTHON) scripts/handoff/tables.py --timing $(HANDOFF_TIMING) --levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) \
	  --member-chains $(MEMBER_CHAINS) --top-log $(HANDOFF_TOP_LOG) --top-lef $(TOP_STAGE_BUILD)/$(TOP_LEVEL).lef --out $(HANDOFF_TABLES)

# The partition's folder is what a top takes from it: a derivative reads its
# views from there, as chip integration does. The chain file goes with them,
# since a top built from the views alone must stitch and shift through them.
MEMBER_HANDOFF_RUNS = $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_TIMING)/lag_member/$(run).readback.csv)
MEMBER_HANDOFF_FILES = $(addprefix $(MEMBER_HANDOFF)/,lag_member.gds lag_member.v lag_member.spef lag_member.lef \
	lag_member_slow.lib lag_member_typical.lib lag_member_fast.lib lag_member_scan_chains.txt)
member-handoff: $(MEMBER_HANDOFF)/MANIFEST

$(MEMBER_HANDOFF)/MANIFEST: $(MEMBER_VIEWS) $(MEMBER_VIEW_BUILD)/scan_chains.txt $(MEMBER_HANDOFF_RUNS)
	rm -rf $(MEMBER_HANDOFF)
	mkdir -p $(MEMBER_HANDOFF)
	cp $(MEMBER_VIEW_BUILD)/6_final.gds $(MEMBER_HANDOFF)/lag_member.gds
	cp $(MEMBER_VIEW_BUILD)/6_final.v $(MEMBER_HANDOFF)/lag_member.v
	cp $(MEMBER_VIEW_BUILD)/6_final.spef $(MEMBER_HANDOFF)/lag_member.spef
	cp $(MEMBER_VIEW_BUILD)/scan_chains.txt $(MEMBER_HANDOFF)/lag_member_scan_chains.txt
	cp $(addprefix $(MEMBER_VIEW_BUILD)/,lag_member.lef lag_member_slow.lib lag_member_typical.lib lag_member_fast.lib) $(MEMBER_HANDOFF)/
	for run in $(HANDOFF_RUNS); do \
	  cp $(HANDOFF_TIMING)/lag_member/$$run.sdc $(MEMBER_HANDOFF)/lag_member_$$run.sdc; \
	done
	cd $(MEMBER_HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST.new
	git rev-parse HEAD >> $(MEMBER_HANDOFF)/MANIFEST.new
	mv $(MEMBER_HANDOFF)/MANIFEST.new $(MEMBER_HANDOFF)/MANIFEST

$(filter-out $(MEMBER_HANDOFF)/MANIFEST,$(MEMBER_HANDOFF_FILES)): $(MEMBER_HANDOFF)/MANIFEST

# The ECO'd partition's abstract must equal the released one, which the tops'
# layouts were built on; its timing arcs that moved by more than 1 ps are
# listed for the tops' integration.
MEMBER_ECO_COMPARE = $(BUILD)/eco_views
.PHONY: member-eco-compare
member-eco-compare:
	$(PYTHON) scripts/handoff/compare_views.py --base $(BUILD)/lag_member --eco $(MEMBER_ECO_BUILD) \
	  --threshold 1.0 --out $(MEMBER_ECO_COMPARE)/arcs.rst

# the top's folder, beside the partition's
TOP_HANDOFF = $(HANDOFF_DIR)/$(notdir $(TOP_STAGE_BUILD))
handoff: member-handoff $(TOP_VIEWS) handoff-sdc
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_STAGE_BUILD)/6_final.gds $(TOP_HANDOFF)/$(TOP_LEVEL).gds
	cp $(TOP_STAGE_BUILD)/6_final.v $(TOP_HANDOFF)/$(TOP_LEVEL).v
	cp $(TOP_STAGE_BUILD)/6_final.spef $(TOP_HANDOFF)/$(TOP_LEVEL).spef
	cp $(addprefix $(TOP_STAGE_BUILD)/$(TOP_LEVEL),.lef _slow.lib _typical.lib _fast.lib) $(TOP_HANDOFF)/
	for run in $(HANDOFF_RUNS); do \
	  cp $(HANDOFF_TIMING)/$(TOP_LEVEL)/$$run.sdc $(TOP_HANDOFF)/$(TOP_LEVEL)_$$run.sdc; \
	done
	cp $(HANDOFF_TIMING)/readback_$(TOP_LEVEL).rst $(TOP_HANDOFF)/readback.rst
	cd $(TOP_HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	git rev-parse HEAD >> $(TOP_HANDOFF)/MANIFEST

# Every level from its sources to GDS, the partition's ECO on its released
# layout, the sign-off command at the ECO'd partition and at both tops on it,
# and the project's own checks. Every step runs, and any failure fails the
# target. The tops' layouts stay on the released partition, and their stage
# on the ECO'd partition follows them. The ECO'd partition's sign-off runs
# beside the tops' flows, and the tops'
# sign-off runs side by side, beside the checks that need no sign-off report.
# A release run compares each level's figures with runs/signoff.csv, which a
# whole run of its own with --record writes beforehand.
signoff:
	@failed=0; \
	run() { echo "== $$*"; "$$@" || { echo "FAILED: $$*"; failed=1; }; }; \
	run $(MAKE) member-abstract member-final; \
	run $(MAKE) member-eco; \
	signoff run signoff/lag_member_eco.toml -j $(SIGNOFF_JOBS) --release --out $(MEMBER_ECO_SIGNOFF) \
	  > $(BUILD)/signoff_lag_member_eco.log 2>&1 & member=$$!; \
	run $(MAKE) member-handoff; \
	run $(MAKE) MEMBER_VARIANT=eco member-handoff; \
	run $(MAKE) member-eco-compare; \
	for level in $(TOP_LEVELS); do \
	  run $(MAKE) TOP_LEVEL=$$level top-final; \
	  run $(MAKE) TOP_LEVEL=$$level top-member-eco; \
	done; \
	echo "== signoff run signoff/lag_member_eco.toml"; \
	wait $$member || { echo "FAILED: signoff run signoff/lag_member_eco.toml"; failed=1; }; \
	cat $(BUILD)/signoff_lag_member_eco.log; \
	tops=; \
	for level in $(TOP_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --release > $(BUILD)/signoff_$$level.log 2>&1 & tops="$$tops $$level:$$!"; \
	done; \
	run $(MAKE) MEMBER_VARIANT=eco equivalence-member; \
	for level in $(TOP_LEVELS); do \
	  run $(MAKE) TOP_LEVEL=$$level MEMBER_VARIANT=eco scan-shift; \
	  run $(MAKE) TOP_LEVEL=$$level equivalence-top; \
	  run $(MAKE) TOP_LEVEL=$$level MEMBER_VARIANT=eco flat-timing; \
	done; \
	run $(MAKE) bench; \
	run $(MAKE) bench-tx4; \
	for entry in $$tops; do \
	  level=$${entry%%:*}; \
	  echo "== signoff run signoff/$$level.toml"; \
	  wait $${entry#*:} || { echo "FAILED: signoff run signoff/$$level.toml"; failed=1; }; \
	  cat $(BUILD)/signoff_$$level.log; \
	done; \
	for level in $(TOP_LEVELS); do \
	  run $(MAKE) TOP_LEVEL=$$level MEMBER_VARIANT=eco check-targets; \
	  run $(MAKE) TOP_LEVEL=$$level MEMBER_VARIANT=eco handoff; \
	done; \
	exit $$failed
