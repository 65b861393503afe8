MEMBER_BUILD = $(BUILD)/lag_member
MEMBER_THREADS = 6

# kit
FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR ?= $(ASAP7_DIR)/lib/NLDM
ASAP7_VTS ?= LVT RVT SLVT
ASAP7_SLOW_LIBS ?= $(foreach vt,$(ASAP7_VTS),\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
ASAP7_CORNER_LIBS = $(foreach vt,$(ASAP7_VTS),\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
ASAP7_SRAM_LIBS ?= $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib
ASAP7_TECH_LEF ?= $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef
ASAP7_CELL_LEFS ?= $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ASAP7_SRAM_LEFS ?= $(ASAP7_DIR)/lef/fakeram_256x64.lef $(ASAP7_DIR)/lef/fakeram7_256x32.lef

# DFFHQx4 has no scan twin, and the layout swaps plain flops for scan flops
# itself, so synthesis infers neither scan flops nor clock gates
MEMBER_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL* DHL* DLL*
MEMBER_SYNTH_DONT_USE = $(MEMBER_DONT_USE) SDF* ICG*
MEMBER_SYNTH_EFFORT = high

# the partition's own RTL, so that a change elsewhere does not resynthesize it
MEMBER_SOURCES = lag_member.sv lag_member_write.sv lag_member_link.sv \
	lag_member_health.sv lag_member_registers.sv lag_replay_buffer.sv lag_replay_decode.sv \
	lag_drain.sv lag_aging.sv lag_ring_node.sv lag_secded_encode_72_64.sv \
	lag_secded_decode_72_64.sv lag_secded_encode_32_26.sv lag_secded_decode_32_26.sv \
	lag_sram_256x64.sv lag_sram_256x32.sv lag_clock_gate.sv lag_sync.sv
MEMBER_NEW_RTL = $(addprefix rtl/,$(MEMBER_SOURCES))

# This build is the released partition (release 1.1), and rtl/ holds the
# partition's functional ECO, which is made on its routed database. The
# synthesis here reads a copy of rtl/ with the ECO's patch taken back out, so
# the released layout rebuilds unchanged.
MEMBER_ECO_PATCH = eco/lag_member_error_capture.patch
MEMBER_BASE_RTL_DIR = $(MEMBER_BUILD)/base_rtl
MEMBER_RTL = $(addprefix $(MEMBER_BASE_RTL_DIR)/rtl/,$(MEMBER_SOURCES))

# the ECO'd partition, with the file names of this build; MEMBER_VARIANT=eco
# points the tops' stage after layout at it
MEMBER_ECO_BUILD ?= $(BUILD)/lag_member_eco
MEMBER_ECO_SIGNOFF = $(BUILD)/signoff/lag_member_eco
MEMBER_VARIANT ?= base
ifeq ($(filter base eco,$(MEMBER_VARIANT)),)
$(error MEMBER_VARIANT is base or eco, not '$(MEMBER_VARIANT)')
endif
MEMBER_SDC = constraints/lag_member.sdc
MEMBER_SCRIPTS = flow/member
MEMBER_SETUP = $(MEMBER_SCRIPTS)/setup.tcl $(wildcard $(PNR_HOOKS)/member_*.tcl)

# the database that the abstract is written from
MEMBER_ABSTRACT_FROM = 6_final

MEMBER_ENV = MEMBER_BUILD=$(MEMBER_BUILD) MEMBER_THREADS=$(MEMBER_THREADS) \
	MEMBER_SDC=$(MEMBER_SDC) MEMBER_SCRIPTS=$(MEMBER_SCRIPTS) PNR_HOOKS=$(PNR_HOOKS) SET_RC=$(ASAP7_DIR)/setRC.tcl \
	TECH_LEF='$(ASAP7_TECH_LEF)' CELL_LEFS='$(ASAP7_CELL_LEFS)' SRAM_LEFS='$(ASAP7_SRAM_LEFS)' \
	SLOW_LIBS='$(ASAP7_SLOW_LIBS) $(ASAP7_SRAM_LIBS)' DONT_USE='$(MEMBER_DONT_USE)'

.PHONY: member-synth member-floorplan member-place member-cts member-route member-final member-abstract member-picture member-inputs
synth: member-synth
place: member-place member-abstract

member-synth: $(MEMBER_BUILD)/1_synth.v
member-floorplan: $(MEMBER_BUILD)/2_floorplan.odb
member-place: $(MEMBER_BUILD)/3_place.odb
member-cts: $(MEMBER_BUILD)/4_cts.odb
member-route: $(MEMBER_BUILD)/5_route.odb
member-final: $(MEMBER_BUILD)/6_final.gds $(MEMBER_BUILD)/6_final.spef
member-abstract: $(MEMBER_BUILD)/lag_member.lef $(MEMBER_BUILD)/lag_member_typical.lib $(MEMBER_BUILD)/lag_member_fast.lib
member-picture: doc/images/lag_member_placed.png doc/images/lag_member_routed.png

# a stage runs again when the content of its inputs or settings changes: its
# stamp of their hashes is rewritten only when it differs
define member_stamp
@mkdir -p $(@D)
@{ echo '$(2)'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# The patch must reverse exactly, with no fuzz, or the copy is not made.
$(MEMBER_RTL) &: $(MEMBER_NEW_RTL) $(MEMBER_ECO_PATCH)
	rm -rf $(MEMBER_BASE_RTL_DIR).new
	mkdir -p $(MEMBER_BASE_RTL_DIR).new/rtl
	cp $(MEMBER_NEW_RTL) $(MEMBER_BASE_RTL_DIR).new/rtl/
	patch -d $(MEMBER_BASE_RTL_DIR).new -p1 -R -F 0 --force --no-backup-if-mismatch --reject-file=- \
	  < $(MEMBER_ECO_PATCH) > $(MEMBER_BASE_RTL_DIR).patch.log 2>&1 \
	  || { cat $(MEMBER_BASE_RTL_DIR).patch.log; echo "FAIL: $(MEMBER_ECO_PATCH) does not reverse-apply to rtl/"; exit 1; }
	rm -rf $(MEMBER_BASE_RTL_DIR)
	mv $(MEMBER_BASE_RTL_DIR).new $(MEMBER_BASE_RTL_DIR)

# The partition's equivalence proves the netlist that the top takes: this
# build's against the copy, or with MEMBER_VARIANT=eco the ECO'd one against
# rtl/.
ifeq ($(MEMBER_VARIANT),eco)
equivalence-member: MEMBER_RTL = $(MEMBER_NEW_RTL)
else
equivalence-member: $(MEMBER_RTL)
endif

$(MEMBER_BUILD)/1_synth.inputs: $(MEMBER_RTL) member-inputs
	$(call member_stamp,$(MEMBER_RTL) $(MEMBER_ECO_PATCH) $(MEMBER_SDC) tools/synth.tcl,$(ASAP7_SLOW_LIBS) $(ASAP7_SRAM_LIBS) $(MEMBER_SYNTH_DONT_USE) $(MEMBER_SYNTH_EFFORT))

$(MEMBER_BUILD)/1_synth.v: $(MEMBER_BUILD)/1_synth.inputs
	SYNTH_THREADS=$(MEMBER_THREADS) SYNTH_TOP=lag_member SYNTH_RTL='$(MEMBER_RTL)' \
	SYNTH_LIBS='$(ASAP7_SLOW_LIBS) $(ASAP7_SRAM_LIBS)' SYNTH_LEFS='$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ASAP7_SRAM_LEFS)' \
	SYNTH_DONT_USE='$(MEMBER_SYNTH_DONT_USE)' SYNTH_SDC=$(MEMBER_SDC) SYNTH_EFFORT=$(MEMBER_SYNTH_EFFORT) \
	SYNTH_REPORTS=$(MEMBER_BUILD) SYNTH_OUT=$@.new \
	$(SYNTHESIZE) > $(MEMBER_BUILD)/1_synth.log 2>&1
	mv $@.new $@

$(MEMBER_BUILD)/2_floorplan.inputs: $(MEMBER_BUILD)/1_synth.v member-inputs
	$(call member_stamp,$< $(MEMBER_SDC) $(MEMBER_SETUP) $(addprefix $(MEMBER_SCRIPTS)/,floorplan.tcl tracks.tcl macros.tcl pins.tcl power.tcl taps.tcl scan_swap.tcl),$(ASAP7_SLOW_LIBS) $(MEMBER_DONT_USE))

$(MEMBER_BUILD)/2_floorplan.odb: $(MEMBER_BUILD)/2_floorplan.inputs
	$(MEMBER_ENV) $(PLACE_AND_ROUTE) $(MEMBER_SCRIPTS)/floorplan.tcl > $(MEMBER_BUILD)/2_floorplan.log 2>&1

$(MEMBER_BUILD)/3_place.inputs: $(MEMBER_BUILD)/2_floorplan.odb member-inputs
	$(call member_stamp,$< $(MEMBER_SDC) $(MEMBER_SETUP) $(addprefix $(MEMBER_SCRIPTS)/,place.tcl scan_stitch.tcl report.tcl),$(ASAP7_SLOW_LIBS) $(MEMBER_DONT_USE))

$(MEMBER_BUILD)/3_place.odb: $(MEMBER_BUILD)/3_place.inputs
	$(MEMBER_ENV) $(PLACE_AND_ROUTE) $(MEMBER_SCRIPTS)/place.tcl > $(MEMBER_BUILD)/3_place.log 2>&1

# clock tree, then repair at the slow and fast corners together; the SRAMs'
# typical view serves both
MEMBER_FAST_LIBS = $(call ASAP7_CORNER_LIBS,FF) $(ASAP7_SRAM_LIBS)
MEMBER_CLOCK_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
MEMBER_SRAM_CLOCK_BUFFER = BUFx8_ASAP7_75t_SL
MEMBER_CLOCK_MAX_SKEW = 20
MEMBER_CLOCK_MAX_SLEW = 60
MEMBER_HOLD_MARGIN = 5
MEMBER_REPAIR_ENV = FAST_LIBS='$(MEMBER_FAST_LIBS)' HOLD_MARGIN=$(MEMBER_HOLD_MARGIN)
MEMBER_CTS_SETTINGS = $(MEMBER_FAST_LIBS) $(MEMBER_CLOCK_BUFFERS) $(MEMBER_SRAM_CLOCK_BUFFER) \
	$(MEMBER_CLOCK_MAX_SKEW) $(MEMBER_CLOCK_MAX_SLEW) $(MEMBER_HOLD_MARGIN)

$(MEMBER_BUILD)/4_cts.inputs: $(MEMBER_BUILD)/3_place.odb member-inputs
	$(call member_stamp,$< $(MEMBER_SDC) $(MEMBER_SETUP) $(addprefix $(MEMBER_SCRIPTS)/,cts.tcl tree.tcl corner_report.tcl),$(ASAP7_SLOW_LIBS) $(MEMBER_DONT_USE) $(MEMBER_CTS_SETTINGS))

$(MEMBER_BUILD)/4_cts.odb: $(MEMBER_BUILD)/4_cts.inputs
	$(MEMBER_ENV) $(MEMBER_REPAIR_ENV) CLOCK_BUFFERS='$(MEMBER_CLOCK_BUFFERS)' SRAM_CLOCK_BUFFER=$(MEMBER_SRAM_CLOCK_BUFFER) \
	CLOCK_MAX_SKEW=$(MEMBER_CLOCK_MAX_SKEW) CLOCK_MAX_SLEW=$(MEMBER_CLOCK_MAX_SLEW) \
	$(PLACE_AND_ROUTE) $(MEMBER_SCRIPTS)/cts.tcl > $(MEMBER_BUILD)/4_cts.log 2>&1

# global and detailed routing on M2 to M6, then fill
MEMBER_FILL_CELLS = $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
MEMBER_RCX_RULES = $(ASAP7_DIR)/rcx_patterns.rules
MEMBER_ROUTE_SETTINGS = $(MEMBER_FAST_LIBS) $(MEMBER_HOLD_MARGIN) $(MEMBER_FILL_CELLS) $(MEMBER_RCX_RULES)

$(MEMBER_BUILD)/5_route.inputs: $(MEMBER_BUILD)/4_cts.odb member-inputs
	$(call member_stamp,$< $(MEMBER_SDC) $(MEMBER_SETUP) $(addprefix $(MEMBER_SCRIPTS)/,route.tcl corner_report.tcl),$(ASAP7_SLOW_LIBS) $(MEMBER_DONT_USE) $(MEMBER_ROUTE_SETTINGS))

$(MEMBER_BUILD)/5_route.odb: $(MEMBER_BUILD)/5_route.inputs
	$(MEMBER_ENV) $(MEMBER_REPAIR_ENV) FILL_CELLS='$(MEMBER_FILL_CELLS)' RCX_RULES=$(MEMBER_RCX_RULES) \
	$(PLACE_AND_ROUTE) $(MEMBER_SCRIPTS)/route.tcl > $(MEMBER_BUILD)/5_route.log 2>&1

# final database, netlist and parasitics
$(MEMBER_BUILD)/6_final.inputs: $(MEMBER_BUILD)/5_route.odb member-inputs
	$(call member_stamp,$< $(MEMBER_SDC) $(MEMBER_SETUP) $(addprefix $(MEMBER_SCRIPTS)/,final.tcl corner_report.tcl),$(ASAP7_SLOW_LIBS) $(MEMBER_FAST_LIBS) $(MEMBER_RCX_RULES))

$(MEMBER_BUILD)/6_final.spef: $(MEMBER_BUILD)/6_final.odb
$(MEMBER_BUILD)/6_final.odb: $(MEMBER_BUILD)/6_final.inputs
	$(MEMBER_ENV) FAST_LIBS='$(MEMBER_FAST_LIBS)' RCX_RULES=$(MEMBER_RCX_RULES) \
	$(PLACE_AND_ROUTE) $(MEMBER_SCRIPTS)/final.tcl > $(MEMBER_BUILD)/6_final.log 2>&1

# GDS streamed from the final DEF with the kit's cell layouts. The kit ships
# no layout for the fakeram macros, which stay empty cells as black boxes. The
# KLayout technology lists its LEFs relative to the DEF's folder, or the GDS
# loses its vias, so a run-time copy is made for this folder.
PYTHON_EXE ?= python3
MEMBER_GDS_CELLS = $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(MEMBER_BUILD)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ASAP7_SRAM_LEFS) --reference-dir $(MEMBER_BUILD)

$(MEMBER_BUILD)/6_final.gds: $(MEMBER_BUILD)/6_final.odb $(MEMBER_BUILD)/klayout.lyt
	cd $(MEMBER_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=lag_member -rd in_def=6_final.def \
	  -rd in_files='$(MEMBER_GDS_CELLS)' -rd seal_file= -rd layer_map= -rd out_file=6_final.new.gds \
	  -rd tech_file=klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1
	$(PYTHON_EXE) -c "$$MEMBER_VIA_CHECK" $(MEMBER_BUILD)/6_final.new.gds $(MEMBER_BUILD)/6_final.def >> $(MEMBER_BUILD)/gds.log
	mv $(MEMBER_BUILD)/6_final.new.gds $@

# every via of the DEF's signal routing must reach the GDS, layer by layer
define MEMBER_VIA_CHECK
import re, sys, klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
text = open(sys.argv[2]).read()
nets = text[text.index("\nNETS "):]
failed = False
for via, number in (("VIA12", 21), ("VIA23", 25), ("VIA34", 35), ("VIA45", 45), ("VIA56", 55)):
    routed = len(re.findall(r"\b%s\b" % via, nets))
    layer = layout.find_layer(number, 0)
    drawn = 0 if layer is None else sum(1 for _ in top.begin_shapes_rec(layer))
    print(f"{via}: {routed} in the DEF's nets, {drawn} cuts in the GDS")
    failed = failed or drawn < routed
if failed:
    sys.exit("the GDS lacks vias of the DEF")
endef
export MEMBER_VIA_CHECK

$(MEMBER_BUILD)/abstract.inputs: $(MEMBER_BUILD)/$(MEMBER_ABSTRACT_FROM).odb member-inputs
	$(call member_stamp,$< $(MEMBER_SDC) $(MEMBER_SETUP) $(addprefix $(MEMBER_SCRIPTS)/,abstract.tcl abstract_source.tcl),$(ASAP7_SLOW_LIBS))

$(MEMBER_BUILD)/lag_member.lef: $(MEMBER_BUILD)/abstract.inputs
	$(MEMBER_ENV) MEMBER_ABSTRACT_FROM=$(MEMBER_ABSTRACT_FROM) \
	$(PLACE_AND_ROUTE) $(MEMBER_SCRIPTS)/abstract.tcl > $(MEMBER_BUILD)/abstract.log 2>&1

doc/images/lag_member_placed.png: $(MEMBER_BUILD)/3_place.odb $(MEMBER_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(MEMBER_BUILD)/3_place.def TECH_LEF='$(ASAP7_TECH_LEF)' CELL_LEFS='$(ASAP7_CELL_LEFS)' SRAM_LEFS='$(ASAP7_SRAM_LEFS)' \
	PICTURE=$(MEMBER_BUILD)/placed.png $(DRAW) $(MEMBER_SCRIPTS)/picture.tcl > $(MEMBER_BUILD)/picture.log 2>&1
	convert $(MEMBER_BUILD)/placed.png -strip -colors 32 PNG8:$@

doc/images/lag_member_routed.png: $(MEMBER_BUILD)/6_final.odb $(MEMBER_SCRIPTS)/picture.tcl
	PICTURE_DEF=$(MEMBER_BUILD)/6_final.def TECH_LEF='$(ASAP7_TECH_LEF)' CELL_LEFS='$(ASAP7_CELL_LEFS)' SRAM_LEFS='$(ASAP7_SRAM_LEFS)' \
	PICTURE=$(MEMBER_BUILD)/routed.png $(DRAW) $(MEMBER_SCRIPTS)/picture.tcl > $(MEMBER_BUILD)/picture_routed.log 2>&1
	convert $(MEMBER_BUILD)/routed.png -strip -colors 32 PNG8:$@

# timing views at the typical and fast corners, one corner per session; the
# SRAMs have a typical view only, which serves every corner
$(MEMBER_BUILD)/view.inputs: $(MEMBER_BUILD)/$(MEMBER_ABSTRACT_FROM).odb member-inputs
	$(call member_stamp,$< $(MEMBER_SDC) $(MEMBER_SETUP) $(addprefix $(MEMBER_SCRIPTS)/,view.tcl abstract_source.tcl),$(call ASAP7_CORNER_LIBS,TT) $(call ASAP7_CORNER_LIBS,FF))

$(MEMBER_BUILD)/lag_member_typical.lib: $(MEMBER_BUILD)/view.inputs
	$(MEMBER_ENV) MEMBER_ABSTRACT_FROM=$(MEMBER_ABSTRACT_FROM) VIEW_NAME=typical \
	VIEW_LIBS='$(call ASAP7_CORNER_LIBS,TT) $(ASAP7_SRAM_LIBS)' \
	$(PLACE_AND_ROUTE) $(MEMBER_SCRIPTS)/view.tcl > $(MEMBER_BUILD)/view_typical.log 2>&1

$(MEMBER_BUILD)/lag_member_fast.lib: $(MEMBER_BUILD)/view.inputs
	$(MEMBER_ENV) MEMBER_ABSTRACT_FROM=$(MEMBER_ABSTRACT_FROM) VIEW_NAME=fast \
	VIEW_LIBS='$(call ASAP7_CORNER_LIBS,FF) $(ASAP7_SRAM_LIBS)' \
	$(PLACE_AND_ROUTE) $(MEMBER_SCRIPTS)/view.tcl > $(MEMBER_BUILD)/view_fast.log 2>&1

# the routed gate: slack at both corners, router violations and the global
# route's overflow, except where signoff/pending lists them with their figures
.PHONY: member-routed-check
member-routed-check:
	$(PYTHON) scripts/check_flow.py --level lag_member --figures $(MEMBER_BUILD)/6_final.figures \
	  --drc $(MEMBER_BUILD)/5_route.drc.rpt --route-logs $(MEMBER_BUILD)/5_route.log \
	  --overflow-pattern '$(ROUTE_OVERFLOW_PATTERN)'
