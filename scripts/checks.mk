FLAT_BUILD = $(BUILD)/flat
FLAT_THREADS = 2
FLAT_MODES = func shift
FLAT_CORNERS = ss ff

# final data of both levels; FLAT_SOURCE=placed times netlists written from
# the placed databases instead, without parasitics
FLAT_SOURCE ?= final
ifeq ($(FLAT_SOURCE),placed)
FLAT_TOP_NETLIST = $(FLAT_BUILD)/lag_tx_placed.v
FLAT_MEMBER_NETLIST = $(FLAT_BUILD)/lag_member_placed.v
FLAT_TOP_SPEF =
FLAT_MEMBER_SPEF =
FLAT_TOP_DEF = $(FLAT_BUILD)/lag_tx_placed.def
FLAT_CLOCKS = ideal
else
FLAT_TOP_NETLIST = $(BUILD)/lag_tx/6_final.v
FLAT_MEMBER_NETLIST = $(BUILD)/lag_member/6_final.v
FLAT_TOP_SPEF = $(BUILD)/lag_tx/6_final.spef
FLAT_MEMBER_SPEF = $(BUILD)/lag_member/6_final.spef
FLAT_TOP_DEF = $(BUILD)/lag_tx/6_final.def
FLAT_CLOCKS = propagated
endif
FLAT_ACCEPTED = signoff/flat_timing.accepted
FLAT_SDC = constraints/lag_tx.sdc

FLAT_LEFS = $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ASAP7_SRAM_LEFS)
FLAT_LIBS_ss = $(ASAP7_SLOW_LIBS) $(ASAP7_SRAM_LIBS)
FLAT_LIBS_ff = $(call ASAP7_CORNER_LIBS,FF) $(ASAP7_SRAM_LIBS)

.PHONY: flat-timing flat-timing-doc flat-placed check-targets

# Stand-ins for the final data, from each level's placed database as its own
# flow left it. They are written afresh each time, because a rule on the
# databases would rebuild a level under its owner.
flat-placed:
	mkdir -p $(FLAT_BUILD)
	for level in lag_member lag_tx; do \
	  FLAT_THREADS=$(FLAT_THREADS) PLACED_DB=$(BUILD)/$$level/3_place.odb \
	  PLACED_NETLIST=$(FLAT_BUILD)/$${level}_placed.v PLACED_DEF=$(FLAT_BUILD)/$${level}_placed.def \
	  $(PLACE_AND_ROUTE) scripts/flat/placed_netlist.tcl > $(FLAT_BUILD)/$${level}_placed.log 2>&1 || exit 1; \
	done

# The partition instances are renamed from g_member[N].u_member to
# g_member_N.u_member in copies of the top's netlist and SPEF, because the
# timer's read_spef -path finds no instance whose name holds brackets.
FLAT_RENAME = s/g_member\\?\[([0-9]+)\\?\](\\?\.)u_member/g_member_\1\2u_member/g

# one session for each mode and corner, as sign-off times them; every
# session runs, and the target fails if any of them did
flat-timing: $(if $(filter placed,$(FLAT_SOURCE)),flat-placed)
	@mkdir -p $(FLAT_BUILD)
	sed -E '$(FLAT_RENAME)' $(FLAT_TOP_NETLIST) > $(FLAT_BUILD)/lag_tx_flat.v
	$(if $(FLAT_TOP_SPEF),sed -E '$(FLAT_RENAME)' $(FLAT_TOP_SPEF) > $(FLAT_BUILD)/lag_tx_flat.spef)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    run=$(FLAT_BUILD)/$${mode}_$$corner; \
	    mkdir -p $$run; \
	    if [ $$corner = ss ]; then libs='$(FLAT_LIBS_ss)'; else libs='$(FLAT_LIBS_ff)'; fi; \
	    if FLAT_THREADS=$(FLAT_THREADS) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$$run \
	      FLAT_LEFS='$(FLAT_LEFS)' FLAT_LIBS="$$libs" FLAT_SDC=$(FLAT_SDC) FLAT_ACCEPTED=$(FLAT_ACCEPTED) \
	      FLAT_TOP_NETLIST=$(FLAT_BUILD)/lag_tx_flat.v FLAT_MEMBER_NETLIST=$(FLAT_MEMBER_NETLIST) \
	      FLAT_TOP_SPEF=$(if $(FLAT_TOP_SPEF),$(FLAT_BUILD)/lag_tx_flat.spef) FLAT_MEMBER_SPEF=$(FLAT_MEMBER_SPEF) FLAT_TOP_DEF=$(FLAT_TOP_DEF) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	      $(PLACE_AND_ROUTE) scripts/flat_timing.tcl > $$run/timing.log 2>&1; \
	    then echo "PASS flat timing $$mode $$corner"; \
	    else echo "FAIL flat timing $$mode $$corner: $$(tail -n 1 $$run/timing.log)"; failed=1; fi; \
	  done; \
	done; \
	tclsh scripts/flat/tables.tcl $(FLAT_BUILD) $(FLAT_SOURCE) > $(FLAT_BUILD)/tables.rst || failed=1; \
	exit $$failed

# targets that sign-off does not judge, on the routed levels, the flat run's
# clock arrivals and the bench logs of make bench
TARGET_MEMBER_DEF ?= $(BUILD)/lag_member/6_final.def
TARGET_TOP_DEF ?= $(BUILD)/lag_tx/6_final.def
TARGET_SIGNOFF ?= $(BUILD)/signoff
TARGET_BENCH_LOGS ?= $(BUILD)/bench/link_down.log $(BUILD)/bench/registers.log

check-targets:
	$(PYTHON) scripts/check_targets.py \
	  --lef $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ASAP7_SRAM_LEFS) $(MEMBER_LEF) \
	  --member-def $(TARGET_MEMBER_DEF) --top-def $(TARGET_TOP_DEF) \
	  --member-report $(TARGET_SIGNOFF)/lag_member/report.json --top-report $(TARGET_SIGNOFF)/lag_tx/report.json \
	  --arrivals $(FLAT_BUILD)/func_ss/clock_arrival.txt $(FLAT_BUILD)/func_ff/clock_arrival.txt \
	  --bench-log $(TARGET_BENCH_LOGS) --latency-table $(FLAT_BUILD)/latency.rst

# the tables that doc/timing.rst includes, from the last runs of both targets
flat-timing-doc:
	tclsh scripts/flat/tables.tcl $(FLAT_BUILD) $(FLAT_SOURCE) > doc/timing_tables.rst
	cp $(FLAT_BUILD)/latency.rst doc/timing_latency.rst
