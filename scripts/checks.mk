FLAT_THREADS = 2
FLAT_MODES = func shift
FLAT_CORNERS = ss ff

# lag_tx keeps the folder and document names of its release; a derivative
# gets its own beside them, and the ECO stage its own in the stage's folder
ifeq ($(TOP_LEVEL),lag_tx)
FLAT_BUILD = $(BUILD)/flat
FLAT_DOC_SUFFIX =
else
FLAT_BUILD = $(BUILD)/flat/$(TOP_LEVEL)
FLAT_DOC_SUFFIX = _$(TOP_LEVEL)
endif
FLAT_DOC_DIR ?= doc
ifneq ($(TOP_STAGE_BUILD),$(TOP_BUILD))
FLAT_BUILD = $(TOP_STAGE_BUILD)/flat
FLAT_DOC_DIR = $(TOP_STAGE_BUILD)/doc
endif

# final data of both levels; FLAT_SOURCE=placed times netlists written from
# the placed databases instead, without parasitics
FLAT_SOURCE ?= final
ifeq ($(FLAT_SOURCE),placed)
FLAT_TOP_NETLIST = $(FLAT_BUILD)/$(TOP_LEVEL)_placed.v
FLAT_TOP_SPEF =
FLAT_MEMBER_SPEF =
FLAT_TOP_DEF = $(FLAT_BUILD)/$(TOP_LEVEL)_placed.def
FLAT_CLOCKS = ideal
# A partition taken from its hand-off folder has no placed database, so its
# final netlist stands in, timed without parasitics like the top.
ifeq ($(MEMBER_VIEW_DIR),$(BUILD)/lag_member)
FLAT_PLACED_LEVELS = lag_member $(TOP_LEVEL)
FLAT_MEMBER_NETLIST = $(FLAT_BUILD)/lag_member_placed.v
else
FLAT_PLACED_LEVELS = $(TOP_LEVEL)
FLAT_MEMBER_NETLIST = $(MEMBER_NETLIST)
endif
else
FLAT_TOP_NETLIST = $(TOP_BUILD)/6_final.v
FLAT_MEMBER_NETLIST = $(MEMBER_NETLIST)
FLAT_TOP_SPEF = $(TOP_BUILD)/6_final.spef
FLAT_MEMBER_SPEF = $(MEMBER_SPEF)
FLAT_TOP_DEF = $(TOP_BUILD)/6_final.def
FLAT_CLOCKS = propagated
endif
FLAT_ACCEPTED = signoff/flat_timing.accepted
FLAT_SDC = $(TOP_SDC)

FLAT_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ASAP7_SRAM_LEFS)
FLAT_LIBS_ss = $(ASAP7_SLOW_LIBS) $(ASAP7_SRAM_LIBS)
FLAT_LIBS_ff = $(call ASAP7_CORNER_LIBS,FF) $(ASAP7_SRAM_LIBS)

.PHONY: flat-timing flat-timing-doc flat-placed check-targets

# Stand-ins for the final data, from each level's placed database as its own
# flow left it. They are written afresh each time, because a rule on the
# databases would rebuild a level under its owner.
flat-placed:
	mkdir -p $(FLAT_BUILD)
	for level in $(FLAT_PLACED_LEVELS); do \
	  FLAT_THREADS=$(FLAT_THREADS) PLACED_DB=$(BUILD)/$$level/3_place.odb \
	  PLACED_NETLIST=$(FLAT_BUILD)/$${level}_placed.v PLACED_DEF=$(FLAT_BUILD)/$${level}_placed.def \
	  $(PLACE_AND_ROUTE) scripts/flat/placed_netlist.tcl > $(FLAT_BUILD)/$${level}_placed.log 2>&1 || exit 1; \
	done

# The partition instances are renamed from g_member[N].u_member to
# g_member_N.u_member in copies of the top's netlist and SPEF, because the
# timer's read_spef -path finds no instance whose name holds brackets. A
# prefix before them (u_port. in a derivative's wrapper) is kept.
FLAT_RENAME = s/g_member\\?\[([0-9]+)\\?\](\\?\.)u_member/g_member_\1\2u_member/g

# one session for each mode and corner, as sign-off times them; every
# session runs, and the target fails if any of them did
flat-timing: $(if $(filter placed,$(FLAT_SOURCE)),flat-placed)
	@mkdir -p $(FLAT_BUILD)
	sed -E '$(FLAT_RENAME)' $(FLAT_TOP_NETLIST) > $(FLAT_BUILD)/$(TOP_LEVEL)_flat.v
	$(if $(FLAT_TOP_SPEF),sed -E '$(FLAT_RENAME)' $(FLAT_TOP_SPEF) > $(FLAT_BUILD)/$(TOP_LEVEL)_flat.spef)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    run=$(FLAT_BUILD)/$${mode}_$$corner; \
	    mkdir -p $$run; \
	    if [ $$corner = ss ]; then libs='$(FLAT_LIBS_ss)'; else libs='$(FLAT_LIBS_ff)'; fi; \
	    if FLAT_THREADS=$(FLAT_THREADS) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$run \
	      FLAT_LEFS='$(FLAT_LEFS)' FLAT_LIBS="$$libs" FLAT_SDC=$(FLAT_SDC) FLAT_ACCEPTED=$(FLAT_ACCEPTED) \
	      FLAT_TOP_NETLIST=$(FLAT_BUILD)/$(TOP_LEVEL)_flat.v FLAT_MEMBER_NETLIST=$(FLAT_MEMBER_NETLIST) \
	      FLAT_TOP_SPEF=$(if $(FLAT_TOP_SPEF),$(FLAT_BUILD)/$(TOP_LEVEL)_flat.spef) FLAT_MEMBER_SPEF=$(FLAT_MEMBER_SPEF) FLAT_TOP_DEF=$(FLAT_TOP_DEF) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	      $(PLACE_AND_ROUTE) scripts/flat_timing.tcl > $$run/timing.log 2>&1; \
	    then echo "PASS flat timing $$mode $$corner"; \
	    else echo "FAIL flat timing $$mode $$corner: $$(tail -n 1 $$run/timing.log)"; failed=1; fi; \
	  done; \
	done; \
	tclsh scripts/flat/tables.tcl $(FLAT_BUILD) $(FLAT_SOURCE) > $(FLAT_BUILD)/tables.rst || failed=1; \
	exit $$failed

# targets that sign-off does not judge, on the routed levels, the flat run's
# clock arrivals and the bench logs of the level's own testbench. The
# partition's DEF is its own build's, because a hand-off folder holds none.
ifeq ($(TOP_LEVEL),lag_tx)
TARGET_BENCH_DIR ?= $(BUILD)/bench
else
TARGET_BENCH_DIR ?= $(BUILD)/bench/$(TOP_LEVEL)
endif
TARGET_MEMBER_DEF ?= $(MEMBER_VIEW_BUILD)/6_final.def
TARGET_TOP_DEF ?= $(TOP_BUILD)/6_final.def
TARGET_SIGNOFF ?= $(BUILD)/signoff
TARGET_MEMBER_REPORT ?= $(if $(filter eco,$(MEMBER_VARIANT)),$(MEMBER_ECO_SIGNOFF),$(TARGET_SIGNOFF)/lag_member)/report.json
TARGET_TOP_REPORT ?= $(TARGET_SIGNOFF)/$(TOP_LEVEL)/report.json
TARGET_BENCH_LOGS ?= $(TARGET_BENCH_DIR)/link_down.log $(TARGET_BENCH_DIR)/registers.log

check-targets:
	$(PYTHON) scripts/check_targets.py \
	  --lef $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ASAP7_SRAM_LEFS) $(MEMBER_LEF) \
	  --member-def $(TARGET_MEMBER_DEF) --top-def $(TARGET_TOP_DEF) \
	  --member-report $(TARGET_MEMBER_REPORT) --top-report $(TARGET_TOP_REPORT) \
	  --arrivals $(FLAT_BUILD)/func_ss/clock_arrival.txt $(FLAT_BUILD)/func_ff/clock_arrival.txt \
	  --bench-log $(TARGET_BENCH_LOGS) --latency-table $(FLAT_BUILD)/latency.rst

# the tables that the timing document includes, from the last runs of both
# targets at the chosen level
flat-timing-doc:
	@mkdir -p $(FLAT_DOC_DIR)
	tclsh scripts/flat/tables.tcl $(FLAT_BUILD) $(FLAT_SOURCE) > $(FLAT_DOC_DIR)/timing_tables$(FLAT_DOC_SUFFIX).rst
	cp $(FLAT_BUILD)/latency.rst $(FLAT_DOC_DIR)/timing_latency$(FLAT_DOC_SUFFIX).rst
