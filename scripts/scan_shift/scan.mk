SCAN_BUILD = $(BUILD)/scan_eq
SCAN_THREADS = 2
PYTHON ?= python3

# the last netlist of each level's flow: the routed one where it is newer
# than the placed database, else one written from that database into the
# scan build folder, so a final netlist left from an earlier run is never read
scan_final = $(shell [ $(BUILD)/$(1)/6_final.v -nt $(BUILD)/$(1)/3_place.odb ] && echo yes)
scan_netlist = $(if $(call scan_final,$(1)),$(BUILD)/$(1)/6_final.v,$(SCAN_BUILD)/$(1)/3_place.v)
SCAN_MEMBER_NETLIST ?= $(call scan_netlist,lag_member)
SCAN_TOP_NETLIST ?= $(call scan_netlist,lag_tx)

# chain records of the flow: the partition's chain file, and the stitch lines
# of the top's placement log, which has no chain file
SCAN_MEMBER_CHAINS ?= $(BUILD)/lag_member/scan_chains.txt
SCAN_TOP_LOG ?= $(BUILD)/lag_tx/3_place.log

SCAN_MEMORIES = tb/fakeram_256x64.sv tb/fakeram7_256x32.sv
SCAN_MEMBER_CHAIN_COUNT = 16
SCAN_TOP_CHAIN_COUNT = 168

.PHONY: scan-shift scan-prepare-member scan-prepare-top

# both levels run, even when the first fails
scan-shift:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-member || status=1; \
	$(MAKE) --no-print-directory scan-shift-top || status=1; \
	exit $$status

scan-prepare-member: scan-netlist-member
	$(PYTHON) scripts/scan_shift/chains.py --level member --member-chains $(SCAN_MEMBER_CHAINS) \
	  --netlists $(SCAN_MEMBER_NETLIST) --out $(SCAN_BUILD)/lag_member

scan-prepare-top: scan-netlist-member scan-netlist-top
	$(PYTHON) scripts/scan_shift/chains.py --level top --member-chains $(SCAN_MEMBER_CHAINS) \
	  --top-log $(SCAN_TOP_LOG) --netlists $(SCAN_MEMBER_NETLIST) $(SCAN_TOP_NETLIST) --out $(SCAN_BUILD)/lag_tx
