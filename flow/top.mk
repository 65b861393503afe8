# the level: lag_tx at eight members, or a derivative that sets the member
# count in its own wrapper module
TOP_LEVEL ?= lag_tx
TOP_LEVELS = lag_tx lag_tx4
TOP_BUILD = $(BUILD)/$(TOP_LEVEL)
TOP_THREADS = 6
PYTHON ?= python3

# kit, slow corner
FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR ?= $(ASAP7_DIR)/lib/NLDM
TOP_VTS = LVT RVT SLVT
TOP_SLOW_LIBS = $(foreach vt,$(TOP_VTS),\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
TOP_FAST_LIBS = $(subst _SS_,_FF_,$(TOP_SLOW_LIBS))
TOP_TECH_LEF = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
TOP_CELL_LEFS = $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin. Scan flops come from the layout, and clock gates
# only from the RTL.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL* DHL* DLL*
TOP_SYNTH_DONT_USE = $(TOP_DONT_USE) SDF* ICG*

# The partition is a macro by its abstract and slow view, which its own flow
# writes together. They are built here only when missing, so a run of the top
# never rebuilds the partition under its owner. A view that has fallen behind
# the partition's RTL stops synthesis at the port mismatch.
# A derivative takes the released partition as chip integration does, from
# its hand-off folder.
#
# The top's layout stays on the released partition. MEMBER_VARIANT=eco takes
# that layout as it is and redoes, on the ECO'd partition, only what reads the
# partition's layout or timing: the GDS merge and the top's views here, and
# flat timing, scan shift, the targets and the hand-off. Their files go to a
# folder of the top's own, and a stage of the top's flow refuses to run.
ifeq ($(MEMBER_VARIANT),eco)
MEMBER_VIEW_BUILD = $(MEMBER_ECO_BUILD)
MEMBER_HANDOFF = $(BUILD)/handoff/lag_member_eco
TOP_STAGE_BUILD = $(BUILD)/$(TOP_LEVEL)_eco
else
MEMBER_VIEW_BUILD = $(BUILD)/lag_member
MEMBER_HANDOFF = $(BUILD)/handoff/lag_member
TOP_STAGE_BUILD = $(TOP_BUILD)
endif
ifeq ($(TOP_LEVEL),lag_tx)
MEMBER_VIEW_DIR ?= $(MEMBER_VIEW_BUILD)
MEMBER_NETLIST ?= $(MEMBER_VIEW_DIR)/6_final.v
MEMBER_SPEF ?= $(MEMBER_VIEW_DIR)/6_final.spef
MEMBER_GDS ?= $(MEMBER_VIEW_DIR)/6_final.gds
MEMBER_CHAINS ?= $(MEMBER_VIEW_DIR)/scan_chains.txt
else
MEMBER_VIEW_DIR ?= $(MEMBER_HANDOFF)
MEMBER_NETLIST ?= $(MEMBER_VIEW_DIR)/lag_member.v
MEMBER_SPEF ?= $(MEMBER_VIEW_DIR)/lag_member.spef
MEMBER_GDS ?= $(MEMBER_VIEW_DIR)/lag_member.gds
MEMBER_CHAINS ?= $(MEMBER_VIEW_DIR)/lag_member_scan_chains.txt
endif
MEMBER_LEF ?= $(MEMBER_VIEW_DIR)/lag_member.lef
MEMBER_LIB ?= $(MEMBER_VIEW_DIR)/lag_member_slow.lib
MEMBER_TYPICAL_LIB ?= $(MEMBER_VIEW_DIR)/lag_member_typical.lib
MEMBER_FAST_LIB ?= $(MEMBER_VIEW_DIR)/lag_member_fast.lib

# The top reads the partition through its views. Of the partition's own
# modules it reads lag_member.sv alone, from the released partition's copy
# that the partition's synthesis reads, because the top's netlist changes
# without it. The others are left out of the top's synthesis and its stamp,
# so the partition's ECO in rtl/ does not rerun the released top. The ring
# node, clock gate and synchronizer serve the hub as well.
TOP_SHARED_SOURCES = lag_ring_node.sv lag_clock_gate.sv lag_sync.sv
TOP_MEMBER_ONLY = $(filter-out lag_member.sv $(TOP_SHARED_SOURCES),$(MEMBER_SOURCES))
TOP_RTL = $(patsubst rtl/lag_member.sv,$(MEMBER_BASE_RTL_DIR)/rtl/lag_member.sv,\
	$(filter-out $(addprefix rtl/,$(TOP_MEMBER_ONLY)),$(sort $(wildcard rtl/*.sv))))
eq-stages-top equivalence-top: $(TOP_RTL)
TOP_SDC = constraints/lag_tx.sdc
TOP_SCRIPTS = flow/top
TOP_FLOORPLAN_TCL = $(addprefix $(TOP_SCRIPTS)/,libraries.tcl geometry.tcl floorplan.tcl pins.tcl power.tcl reserve.tcl scan_swap.tcl)
TOP_PLACE_TCL = $(addprefix $(TOP_SCRIPTS)/,libraries.tcl geometry.tcl pins.tcl place.tcl scan_stitch.tcl report.tcl)

# the released lag_tx keeps its mac_ready nets out of the shift-mode repair
TOP_ECO_KEEP_MAC_READY_lag_tx = 1

TOP_ENV = TOP_LEVEL=$(TOP_LEVEL) TOP_BUILD=$(TOP_BUILD) ECO_KEEP_MAC_READY=$(or $(TOP_ECO_KEEP_MAC_READY_$(TOP_LEVEL)),0) TOP_THREADS=$(TOP_THREADS) TOP_SDC=$(TOP_SDC) \
	TECH_LEF='$(TOP_TECH_LEF)' CELL_LEFS='$(TOP_CELL_LEFS)' MEMBER_LEF='$(MEMBER_LEF)' \
	SLOW_LIBS='$(TOP_SLOW_LIBS)' MEMBER_LIB='$(MEMBER_LIB)' DONT_USE='$(TOP_DONT_USE)' \
	PLATFORM_DIR=$(ASAP7_DIR) PNR_HOOKS=$(PNR_HOOKS) \
	FAST_LIBS='$(TOP_FAST_LIBS)' MEMBER_FAST_LIB='$(MEMBER_FAST_LIB)'

.PHONY: top-synth top-floorplan top-place top-cts top-route top-clock top-eco top-final top-gds top-picture top-check top-inputs top-member-eco
synth: top-synth
place: top-place

top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-place: $(TOP_BUILD)/3_place.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-clock: $(TOP_BUILD)/5_clock.odb
top-eco: $(TOP_BUILD)/5_eco.odb
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
top-gds: $(TOP_STAGE_BUILD)/6_final.gds
top-picture: doc/images/$(TOP_LEVEL)_placed.png doc/images/$(TOP_LEVEL)_routed.png

# A stage runs again when the content of its inputs or settings changes. Each
# stage has a stamp of their hashes that is rewritten only when it differs.
define top_stamp
@mkdir -p $(@D)
$(if $(filter-out $(TOP_BUILD),$(TOP_STAGE_BUILD)),$(if $(filter $(TOP_STAGE_BUILD)/%,$@),,$(top_pinned)))
@{ echo '$(2)'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(TOP_BUILD)/1_synth.inputs: $(TOP_RTL) top-inputs | $(if $(wildcard $(MEMBER_LEF)),,$(MEMBER_LEF))
	$(call top_stamp,$(TOP_RTL) $(TOP_SDC) $(MEMBER_LIB) tools/synth_top.tcl,$(TOP_SLOW_LIBS) $(TOP_SYNTH_DONT_USE))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.inputs
	$(TOP_ENV) TOP_RTL='$(TOP_RTL)' SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' SYNTH_OUT=$@.new \
	$(TOP_SYNTHESIZE) > $(TOP_BUILD)/1_synth.log 2>&1
	mv $@.new $@

$(TOP_BUILD)/2_floorplan.inputs: $(TOP_BUILD)/1_synth.v top-inputs
	$(call top_stamp,$< $(TOP_SDC) $(MEMBER_LEF) $(MEMBER_LIB) $(TOP_FLOORPLAN_TCL),$(TOP_SLOW_LIBS) $(TOP_DONT_USE))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.inputs
	$(TOP_ENV) $(TOP_PLACE_AND_ROUTE) $(TOP_SCRIPTS)/floorplan.tcl > $(TOP_BUILD)/2_floorplan.log 2>&1

# Target density of the spine's placement. At four members the hub and the
# corridor fill a quarter of the spine, and at 0.6 they packed beside the
# hub's own ingress pins, where the global route overflowed horizontally.
TOP_PLACE_DENSITY_lag_tx = 0.6
TOP_PLACE_DENSITY_lag_tx4 = 0.45
TOP_PLACE_DENSITY = $(TOP_PLACE_DENSITY_$(TOP_LEVEL))

$(TOP_BUILD)/3_place.inputs: $(TOP_BUILD)/2_floorplan.odb top-inputs
	$(call top_stamp,$< $(TOP_SDC) $(MEMBER_LEF) $(MEMBER_LIB) $(TOP_PLACE_TCL),$(TOP_SLOW_LIBS) $(TOP_DONT_USE) density $(TOP_PLACE_DENSITY))

$(TOP_BUILD)/3_place.odb: $(TOP_BUILD)/3_place.inputs
	TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) $(TOP_ENV) $(TOP_PLACE_AND_ROUTE) $(TOP_SCRIPTS)/place.tcl > $(TOP_BUILD)/3_place.log 2>&1

# From the clock tree on, both corners and both of the partition's corner
# views are loaded. A new view of the routed partition reruns the tree.
TOP_STAGE_TCL = $(addprefix $(TOP_SCRIPTS)/,corners.tcl geometry.tcl figures.tcl) $(wildcard $(PNR_HOOKS)/top_trunk.tcl)
TOP_CLOCK_TCL = $(addprefix $(TOP_SCRIPTS)/,clock_groups.tcl clock_report.tcl report.tcl)
TOP_PARTITION_VIEWS = $(MEMBER_LEF) $(MEMBER_LIB) $(MEMBER_FAST_LIB)
TOP_STAGE_LIBS = $(TOP_SLOW_LIBS) $(TOP_FAST_LIBS) $(TOP_DONT_USE)

$(TOP_BUILD)/4_cts.inputs: $(TOP_BUILD)/3_place.odb top-inputs
	$(call top_stamp,$< $(TOP_SDC) $(TOP_PARTITION_VIEWS) $(TOP_STAGE_TCL) $(wildcard $(PNR_HOOKS)/top_cts.tcl) $(TOP_CLOCK_TCL) $(addprefix $(TOP_SCRIPTS)/,cts.tcl clock_trunk.tcl clock_balance.tcl scan_reorder.tcl shift_hold.tcl),$(TOP_STAGE_LIBS))

$(TOP_BUILD)/4_cts.odb: $(TOP_BUILD)/4_cts.inputs
	$(TOP_ENV) $(TOP_PLACE_AND_ROUTE) $(TOP_SCRIPTS)/cts.tcl > $(TOP_BUILD)/4_cts.log 2>&1
	$(TOP_ENV) $(TOP_PLACE_AND_ROUTE) $(TOP_SCRIPTS)/shift_hold.tcl > $(TOP_BUILD)/4_cts_shift.log 2>&1 || { rm -f $@; exit 1; }

$(TOP_BUILD)/5_route.inputs: $(TOP_BUILD)/4_cts.odb top-inputs
	$(call top_stamp,$< $(TOP_SDC) $(TOP_PARTITION_VIEWS) $(TOP_STAGE_TCL) $(wildcard $(PNR_HOOKS)/top_global_route.tcl $(PNR_HOOKS)/top_detailed_route.tcl) $(TOP_SCRIPTS)/route.tcl $(TOP_SCRIPTS)/reroute.tcl,$(TOP_STAGE_LIBS))

$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/5_route.inputs
	$(TOP_ENV) $(TOP_PLACE_AND_ROUTE) $(TOP_SCRIPTS)/route.tcl > $(TOP_BUILD)/5_route.log 2>&1

# balance of the clock groups on the routed wires
$(TOP_BUILD)/5_clock.inputs: $(TOP_BUILD)/5_route.odb top-inputs
	$(call top_stamp,$< $(TOP_SDC) $(TOP_PARTITION_VIEWS) $(TOP_STAGE_TCL) $(wildcard $(PNR_HOOKS)/top_detailed_route.tcl) $(TOP_CLOCK_TCL) $(TOP_SCRIPTS)/eco_clock.tcl $(TOP_SCRIPTS)/reroute.tcl,$(TOP_STAGE_LIBS))

$(TOP_BUILD)/5_clock.odb: $(TOP_BUILD)/5_clock.inputs
	$(TOP_ENV) $(TOP_PLACE_AND_ROUTE) $(TOP_SCRIPTS)/eco_clock.tcl > $(TOP_BUILD)/5_clock.log 2>&1

# repair of the scan inputs' hold on the routed database, in shift mode
TOP_ECO_TCL = $(TOP_SCRIPTS)/eco.tcl $(PNR_HOOKS)/eco_top.tcl
$(TOP_BUILD)/5_eco.inputs: $(TOP_BUILD)/5_clock.odb top-inputs
	$(call top_stamp,$< $(TOP_SDC) $(TOP_PARTITION_VIEWS) $(TOP_STAGE_TCL) $(TOP_ECO_TCL),$(TOP_STAGE_LIBS))
$(TOP_BUILD)/5_eco.odb: $(TOP_BUILD)/5_eco.inputs
	$(TOP_ENV) $(TOP_PLACE_AND_ROUTE) $(TOP_SCRIPTS)/eco.tcl > $(TOP_BUILD)/5_eco.log 2>&1

$(TOP_BUILD)/6_final.inputs: $(TOP_BUILD)/5_eco.odb top-inputs
	$(call top_stamp,$< $(TOP_SDC) $(TOP_PARTITION_VIEWS) $(TOP_STAGE_TCL) $(TOP_CLOCK_TCL) $(TOP_SCRIPTS)/final.tcl $(TOP_SCRIPTS)/corner_figures.tcl,$(TOP_STAGE_LIBS))

# The slack figures come from one session for each mode and corner, as
# sign-off times them; the stage's own session gives the cell counts.
TOP_FIGURE_SESSIONS = func_slow func_fast shift_slow shift_fast
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.inputs
	$(TOP_ENV) $(TOP_PLACE_AND_ROUTE) $(TOP_SCRIPTS)/final.tcl > $(TOP_BUILD)/6_final.log 2>&1
	mv $(TOP_BUILD)/6_final.figures $(TOP_BUILD)/6_final_session.figures
	pids=; for session in $(TOP_FIGURE_SESSIONS); do \
	  $(TOP_ENV) FIGURE_MODE=$${session%_*} FIGURE_CORNER=$${session#*_} \
	  $(TOP_PLACE_AND_ROUTE) $(TOP_SCRIPTS)/corner_figures.tcl > $(TOP_BUILD)/6_final_$$session.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	[ $$failed = 0 ] || { rm -f $@; exit 1; }
	{ grep -E '^(cells|physical_cells) ' $(TOP_BUILD)/6_final_session.figures; \
	  for session in $(TOP_FIGURE_SESSIONS); do cat $(TOP_BUILD)/6_final_$$session.figures; done; } > $(TOP_BUILD)/6_final.figures

# the partition's GDS goes into every instance, and the kit's cells replace
# their LEF views
TOP_CELL_GDS = $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(TOP_STAGE_BUILD)/6_final.gds.inputs: $(TOP_STAGE_BUILD)/6_final.odb top-inputs
	$(call top_stamp,$(TOP_STAGE_BUILD)/6_final.def $(MEMBER_GDS) $(MEMBER_LEF) $(TOP_SCRIPTS)/gds.py,$(TOP_CELL_GDS) $(TOP_CELL_LEFS))

$(TOP_STAGE_BUILD)/6_final.gds: $(TOP_STAGE_BUILD)/6_final.gds.inputs
	KLAYOUT_TECH=$(ASAP7_DIR)/KLayout/asap7.lyt TECH_LEF='$(TOP_TECH_LEF)' CELL_LEFS='$(TOP_CELL_LEFS)' \
	MEMBER_LEF='$(MEMBER_LEF)' CELL_GDS='$(TOP_CELL_GDS)' \
	$(KLAYOUT_PYTHON) $(TOP_SCRIPTS)/gds.py $(TOP_STAGE_BUILD)/6_final.def $(MEMBER_GDS) $@.new > $(TOP_STAGE_BUILD)/6_final.gds.log 2>&1
	mv $@.new $@

# The ECO stage links the released top's final files into its own folder,
# which then stands where the flow's scripts look for them. Nothing here
# rebuilds them.
ifneq ($(TOP_STAGE_BUILD),$(TOP_BUILD))
TOP_RELEASED = 6_final.odb 6_final.def 6_final.v 6_final.spef
define top_pinned
@echo "FAIL: $@ is a stage of the released $(TOP_LEVEL), which MEMBER_VARIANT=$(MEMBER_VARIANT) reads but never rebuilds"; exit 1
endef

$(addprefix $(TOP_STAGE_BUILD)/,$(TOP_RELEASED)):
	@[ -s $(TOP_BUILD)/$(@F) ] || { echo "FAIL: no $(TOP_BUILD)/$(@F); make TOP_LEVEL=$(TOP_LEVEL) top-final builds the released top"; exit 1; }
	@mkdir -p $(@D)
	ln -sfn $$(realpath --relative-to=$(@D) $(TOP_BUILD)/$(@F)) $@

$(TOP_STAGE_BUILD)/6_final.gds.inputs: $(TOP_STAGE_BUILD)/6_final.def
endif

# the top on the ECO'd partition, from the released top's final files; a
# derivative first takes the ECO'd partition's hand-off
top-member-eco:
	$(MAKE) MEMBER_VARIANT=eco $(if $(filter $(MEMBER_HANDOFF),$(MEMBER_VIEW_DIR)),member-handoff) top-gds top-views

doc/images/$(TOP_LEVEL)_routed.png: $(TOP_BUILD)/6_final.odb $(TOP_SCRIPTS)/picture_routed.tcl
	PICTURE_DEF=$(TOP_BUILD)/6_final.def TECH_LEF='$(TOP_TECH_LEF)' CELL_LEFS='$(TOP_CELL_LEFS)' MEMBER_LEF='$(MEMBER_LEF)' \
	PICTURE=$(TOP_BUILD)/routed.png $(DRAW) $(TOP_SCRIPTS)/picture_routed.tcl > $(TOP_BUILD)/picture_routed.log 2>&1
	convert $(TOP_BUILD)/routed.png -strip -colors 32 PNG8:$@

doc/images/$(TOP_LEVEL)_placed.png: $(TOP_BUILD)/3_place.odb $(TOP_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(TOP_BUILD)/3_place.def TECH_LEF='$(TOP_TECH_LEF)' CELL_LEFS='$(TOP_CELL_LEFS)' MEMBER_LEF='$(MEMBER_LEF)' \
	PICTURE=$@ $(DRAW) $(TOP_SCRIPTS)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

# the routed gate: slack at both corners, router violations and the global
# route's overflow, except where signoff/pending lists them
.PHONY: top-routed-check
top-routed-check: $(TOP_BUILD)/6_final.odb
	$(PYTHON) scripts/check_flow.py --level $(TOP_LEVEL) --figures $(TOP_BUILD)/6_final.figures \
	  --drc $(TOP_BUILD)/5_eco.drc.rpt --route-logs $(TOP_BUILD)/5_route.log $(TOP_BUILD)/5_clock.log $(TOP_BUILD)/5_eco.log \
	  --overflow-pattern '$(ROUTE_OVERFLOW_PATTERN)'

# floorplan and scan targets of both levels; the partition is read as its own
# flow left it, never rebuilt from here
top-check: $(TOP_BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py \
	  --member $(BUILD)/lag_member/3_place.def --top $(TOP_BUILD)/3_place.def \
	  --lef $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_256x32.lef $(MEMBER_LEF) \
	  --member-flow flow/member --top-flow $(TOP_SCRIPTS)
