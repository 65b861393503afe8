# Poppy compiles and runs in one step, in four states

SIMULATE ?= poppy
SIM_THREADS ?= 3
SIM_SEED ?= 1

# $(call simulate,file list,top,extra arguments,log)
simulate = $(SIMULATE) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(3) > $(4) 2>&1

# top-level parameter override
sim_parameter = -G $(1)=$(2)

# scan shift on the stitched netlists; cells are modelled from the slow
# Liberty, and the placed database is written out as Verilog where the flow
# has no final netlist yet
SCAN_MODELS = gatesyn models
SCAN_WRITE_NETLIST = laypnr -exit -threads $(SCAN_THREADS)
SCAN_SIMULATE = $(SIMULATE) sim --top scan_shift_tb --seed $(SIM_SEED) --threads $(SCAN_THREADS) --timescale 1ns/1ps

.PHONY: scan-cells scan-netlist-member scan-netlist-top scan-shift-member scan-shift-top

# this file is read ahead of the scan build folder's name, so the rules here
# are phony and name their files in recipes only
scan-cells:
	@mkdir -p $(SCAN_BUILD)
	@[ -s $(SCAN_BUILD)/cells.v ] || \
	  { $(SCAN_MODELS) $(addprefix --lib ,$(ASAP7_SLOW_LIBS)) -o $(SCAN_BUILD)/cells.v.new > $(SCAN_BUILD)/cells.log 2>&1 \
	    && mv $(SCAN_BUILD)/cells.v.new $(SCAN_BUILD)/cells.v; }

define scan_write_netlist
	@if [ $(BUILD)/$(1)/6_final.v -nt $(BUILD)/$(1)/3_place.odb ]; then \
	  echo "scan shift on $(BUILD)/$(1)/6_final.v"; \
	elif [ -f $(BUILD)/$(1)/3_place.odb ]; then \
	  mkdir -p $(SCAN_BUILD)/$(1); \
	  NETLIST_DB=$(BUILD)/$(1)/3_place.odb NETLIST_OUT=$(SCAN_BUILD)/$(1)/3_place.v \
	    $(SCAN_WRITE_NETLIST) scripts/scan_shift/write_netlist.tcl > $(SCAN_BUILD)/$(1)/netlist.log 2>&1 \
	    || { echo "FAIL: no netlist written from $(BUILD)/$(1)/3_place.odb"; exit 1; }; \
	  echo "scan shift on a netlist written from $(BUILD)/$(1)/3_place.odb"; \
	else \
	  echo "FAIL: $(BUILD)/$(1) has neither 6_final.v nor 3_place.odb"; exit 1; \
	fi
endef

scan-netlist-member:
	$(call scan_write_netlist,lag_member)

scan-netlist-top:
	$(call scan_write_netlist,$(TOP_LEVEL))

# a level passes when the simulator exits cleanly and the testbench ends with
# its pass line; the chain count is the one that the chain step read off the
# level's scan_in port
define scan_run
	printf '%s\n' $(SCAN_BUILD)/cells.v $(SCAN_BUILD)/$(1)/extra_cells.v $(SCAN_MEMORIES) $(2) \
	  scripts/scan_shift/scan_shift_tb.sv > $(SCAN_BUILD)/$(1)/scan_shift.f
	@log=$(SCAN_BUILD)/$(1)/scan_shift.log; \
	if $(SCAN_SIMULATE) -f $(SCAN_BUILD)/$(1)/scan_shift.f -D SCAN_DUT=$(1) -G CHAINS=$$(cat $(SCAN_BUILD)/$(1)/chain_count) \
	     +lengths=$(SCAN_BUILD)/$(1)/lengths.hex > $$log 2>&1 \
	   && grep -q '^SCAN SHIFT PASS' $$log && ! grep -q '^ERROR' $$log; then \
	  grep '^SCAN SHIFT PASS' $$log; \
	else \
	  grep -E '^ERROR|^SCAN SHIFT|[Ee]rror' $$log | head -n 20; echo "FAIL: scan shift of $(1), see $$log"; exit 1; \
	fi
endef

scan-shift-member: scan-prepare-member scan-cells
	$(call scan_run,lag_member,$(SCAN_MEMBER_NETLIST))

scan-shift-top: scan-prepare-top scan-cells
	$(call scan_run,$(TOP_LEVEL),$(SCAN_MEMBER_NETLIST) $(SCAN_TOP_NETLIST))
