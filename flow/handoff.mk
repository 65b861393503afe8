HANDOFF_DIR = $(BUILD)/handoff
SIGNOFF_JOBS ?= 4

# hand-off views of the partition and of the top level that TOP_LEVEL names,
# under the names that chip integration reads
MEMBER_VIEWS = $(addprefix $(BUILD)/lag_member/,6_final.gds 6_final.v 6_final.spef lag_member.lef \
	lag_member_slow.lib lag_member_typical.lib lag_member_fast.lib)
TOP_VIEWS = $(addprefix $(TOP_BUILD)/,6_final.gds 6_final.v 6_final.spef $(TOP_LEVEL).lef \
	$(TOP_LEVEL)_slow.lib $(TOP_LEVEL)_typical.lib $(TOP_LEVEL)_fast.lib)

# the final stage of each level writes its netlist and parasitics beside
# its database
$(BUILD)/lag_member/6_final.v $(BUILD)/lag_member/6_final.spef: $(BUILD)/lag_member/6_final.odb
$(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef: $(TOP_BUILD)/6_final.odb
$(BUILD)/lag_member/lag_member_slow.lib: $(BUILD)/lag_member/lag_member.lef

.PHONY: handoff member-handoff top-views signoff
top-views: $(TOP_BUILD)/$(TOP_LEVEL).lef $(TOP_BUILD)/$(TOP_LEVEL)_slow.lib $(TOP_BUILD)/$(TOP_LEVEL)_typical.lib $(TOP_BUILD)/$(TOP_LEVEL)_fast.lib

# the top's own views, one corner per session, from the routed database
$(TOP_BUILD)/views.inputs: $(TOP_BUILD)/6_final.odb top-inputs
	$(call top_stamp,$< $(TOP_BUILD)/6_final.spef $(TOP_SDC) flow/handoff/top_view.tcl $(MEMBER_LEF) \
	  $(MEMBER_LIB) $(MEMBER_TYPICAL_LIB) $(MEMBER_FAST_LIB),$(TOP_VTS))

$(TOP_BUILD)/$(TOP_LEVEL).lef: $(TOP_BUILD)/$(TOP_LEVEL)_slow.lib

$(TOP_BUILD)/$(TOP_LEVEL)_%.lib: $(TOP_BUILD)/views.inputs
	$(TOP_ENV) VIEW_NAME=$* VIEW_LIBS='$(call TOP_CORNER_LIBS,$(TOP_CORNER_$*))' \
	VIEW_MEMBER_LIB=$(MEMBER_VIEW_DIR)/lag_member_$*.lib \
	$(TOP_PLACE_AND_ROUTE) flow/handoff/top_view.tcl > $(TOP_BUILD)/view_$*.log 2>&1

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
	HANDOFF_NETLIST=$(BUILD)/$(1)/6_final.v HANDOFF_SPEF=$(BUILD)/$(1)/6_final.spef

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
HANDOFF_TABLES = $(or $(HANDOFF_TABLES_$(TOP_LEVEL)),doc/handoff_$(TOP_LEVEL))
handoff-tables: $(HANDOFF_TABLE_RUNS)
	$(PYTHON) scripts/handoff/tables.py --timing $(HANDOFF_TIMING) --levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) \
	  --member-chains $(MEMBER_CHAINS) --top-log $(HANDOFF_TOP_LOG) --top-lef $(TOP_BUILD)/$(TOP_LEVEL).lef --out $(HANDOFF_TABLES)

# The partition's folder is what a top takes from it: a derivative reads its
# views from there, as chip integration does. The chain file goes with them,
# since a top built from the views alone must stitch and shift through them.
MEMBER_HANDOFF_RUNS = $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_TIMING)/lag_member/$(run).readback.csv)
MEMBER_HANDOFF_FILES = $(addprefix $(MEMBER_HANDOFF)/,lag_member.gds lag_member.v lag_member.spef lag_member.lef \
	lag_member_slow.lib lag_member_typical.lib lag_member_fast.lib lag_member_scan_chains.txt)
member-handoff: $(MEMBER_HANDOFF)/MANIFEST

$(MEMBER_HANDOFF)/MANIFEST: $(MEMBER_VIEWS) $(BUILD)/lag_member/scan_chains.txt $(MEMBER_HANDOFF_RUNS)
	rm -rf $(MEMBER_HANDOFF)
	mkdir -p $(MEMBER_HANDOFF)
	cp $(BUILD)/lag_member/6_final.gds $(MEMBER_HANDOFF)/lag_member.gds
	cp $(BUILD)/lag_member/6_final.v $(MEMBER_HANDOFF)/lag_member.v
	cp $(BUILD)/lag_member/6_final.spef $(MEMBER_HANDOFF)/lag_member.spef
	cp $(BUILD)/lag_member/scan_chains.txt $(MEMBER_HANDOFF)/lag_member_scan_chains.txt
	cp $(BUILD)/lag_member/lag_member.lef $(BUILD)/lag_member/lag_member_*.lib $(MEMBER_HANDOFF)/
	for run in $(HANDOFF_RUNS); do \
	  cp $(HANDOFF_TIMING)/lag_member/$$run.sdc $(MEMBER_HANDOFF)/lag_member_$$run.sdc; \
	done
	cd $(MEMBER_HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST.new
	git rev-parse HEAD >> $(MEMBER_HANDOFF)/MANIFEST.new
	mv $(MEMBER_HANDOFF)/MANIFEST.new $(MEMBER_HANDOFF)/MANIFEST

$(filter-out $(MEMBER_HANDOFF)/MANIFEST,$(MEMBER_HANDOFF_FILES)): $(MEMBER_HANDOFF)/MANIFEST

# the top's folder, beside the partition's
TOP_HANDOFF = $(HANDOFF_DIR)/$(TOP_LEVEL)
handoff: member-handoff $(TOP_VIEWS) handoff-sdc
	rm -rf $(TOP_HANDOFF)
	mkdir -p $(TOP_HANDOFF)
	cp $(TOP_BUILD)/6_final.gds $(TOP_HANDOFF)/$(TOP_LEVEL).gds
	cp $(TOP_BUILD)/6_final.v $(TOP_HANDOFF)/$(TOP_LEVEL).v
	cp $(TOP_BUILD)/6_final.spef $(TOP_HANDOFF)/$(TOP_LEVEL).spef
	cp $(TOP_BUILD)/$(TOP_LEVEL).lef $(TOP_BUILD)/$(TOP_LEVEL)_*.lib $(TOP_HANDOFF)/
	for run in $(HANDOFF_RUNS); do \
	  cp $(HANDOFF_TIMING)/$(TOP_LEVEL)/$$run.sdc $(TOP_HANDOFF)/$(TOP_LEVEL)_$$run.sdc; \
	done
	cp $(HANDOFF_TIMING)/readback_$(TOP_LEVEL).rst $(TOP_HANDOFF)/readback.rst
	cd $(TOP_HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
	git rev-parse HEAD >> $(TOP_HANDOFF)/MANIFEST

# every level from its sources to GDS, then the sign-off command at each level
# and the project's own checks; every step runs, and any failure fails the
# target. The partition's sign-off runs beside the tops' flows, and the tops'
# sign-off runs side by side, beside the checks that need no sign-off report.
# A release run compares each level's figures with runs/signoff.csv, which a
# whole run of its own with --record writes beforehand.
signoff:
	@failed=0; \
	run() { echo "== $$*"; "$$@" || { echo "FAILED: $$*"; failed=1; }; }; \
	run $(MAKE) member-abstract member-final; \
	signoff run signoff/lag_member.toml -j $(SIGNOFF_JOBS) --release > $(BUILD)/signoff_lag_member.log 2>&1 & member=$$!; \
	run $(MAKE) member-handoff; \
	for level in $(TOP_LEVELS); do \
	  run $(MAKE) TOP_LEVEL=$$level top-final top-views; \
	done; \
	echo "== signoff run signoff/lag_member.toml"; \
	wait $$member || { echo "FAILED: signoff run signoff/lag_member.toml"; failed=1; }; \
	cat $(BUILD)/signoff_lag_member.log; \
	tops=; \
	for level in $(TOP_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --release > $(BUILD)/signoff_$$level.log 2>&1 & tops="$$tops $$level:$$!"; \
	done; \
	for level in $(TOP_LEVELS); do \
	  run $(MAKE) TOP_LEVEL=$$level scan-shift; \
	  run $(MAKE) TOP_LEVEL=$$level equivalence; \
	  run $(MAKE) TOP_LEVEL=$$level flat-timing; \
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
	  run $(MAKE) TOP_LEVEL=$$level check-targets; \
	  run $(MAKE) TOP_LEVEL=$$level handoff; \
	done; \
	exit $$failed
