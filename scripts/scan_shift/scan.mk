SCAN_BUILD = $(BUILD)/scan_eq
ifneq ($(TOP_STAGE_BUILD),$(TOP_BUILD))
SCAN_BUILD = $(TOP_STAGE_BUILD)/scan_shift
endif
SCAN_THREADS = 2
PYTHON ?= python3

# the last netlist of each level's flow: the routed one where it is newer
# than the placed database, else one written from that database into the
# scan build folder, so a final netlist left from an earlier run is never read
scan_final = $(shell [ $(BUILD)/$(1)/6_final.v -nt $(BUILD)/$(1)/3_place.odb ] && echo yes)
scan_netlist = $(if $(call scan_final,$(1)),$(BUILD)/$(1)/6_final.v,$(SCAN_BUILD)/$(1)/3_place.v)
SCAN_TOP_NETLIST ?= $(call scan_netlist,$(TOP_LEVEL))

# The partition is read where the top takes it from. A derivative takes the
# released netlist and chain file of the hand-off folder, and the partition's
# own shift then runs on those too.
ifeq ($(MEMBER_VIEW_DIR),$(BUILD)/lag_member)
SCAN_MEMBER_NETLIST ?= $(call scan_netlist,lag_member)
SCAN_MEMBER_WRITE = scan-netlist-member
else
SCAN_MEMBER_NETLIST ?= $(MEMBER_NETLIST)
SCAN_MEMBER_WRITE =
endif

# chain records of the flow: the partition's chain file, and the stitch lines
# of the top's placement log, which has no chain file
SCAN_MEMBER_CHAINS ?= $(MEMBER_CHAINS)
SCAN_TOP_LOG ?= $(TOP_BUILD)/3_place.log

SCAN_MEMORIES = tb/fakeram_256x64.sv tb/fakeram7_256x32.sv

.PHONY: scan-shift scan-netlist-partition scan-prepare-member scan-prepare-top

scan-netlist-partition: $(SCAN_MEMBER_WRITE)

# both levels run, even when the first fails
scan-shift:
	@status=0; \
	$(MAKE) --no-print-directory scan-shift-member || status=1; \
	$(MAKE) --no-print-directory scan-shift-top || status=1; \
	exit $$status

scan-prepare-member: scan-netlist-partition
	$(PYTHON) scripts/scan_shift/chains.py --level member --member-chains $(SCAN_MEMBER_CHAINS) \
	  --netlists $(SCAN_MEMBER_NETLIST) --out $(SCAN_BUILD)/lag_member

# the chain count is the width of the top's scan_in port
scan-prepare-top: scan-netlist-partition scan-netlist-top
	$(PYTHON) scripts/scan_shift/chains.py --level top --top-module $(TOP_LEVEL) --member-chains $(SCAN_MEMBER_CHAINS) \
	  --top-log $(SCAN_TOP_LOG) --netlists $(SCAN_MEMBER_NETLIST) $(SCAN_TOP_NETLIST) --out $(SCAN_BUILD)/$(TOP_LEVEL)
