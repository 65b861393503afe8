# functional ECO of the partition: first-error capture on the released
# routed layout, which the base stages above still build

ECO_BUILD = $(BUILD)/lag_member_eco
ECO_SCRIPTS = flow/eco
ECO_RTL = $(addprefix rtl/,$(notdir $(MEMBER_RTL)))
ECO_START = $(MEMBER_BUILD)/6_final
ECO_START_CHAINS = $(MEMBER_BUILD)/scan_chains.txt

ECO_ENV = MEMBER_BUILD=$(ECO_BUILD) MEMBER_THREADS=$(MEMBER_THREADS) ECO_SCRIPTS=$(ECO_SCRIPTS) \
	MEMBER_SDC=$(MEMBER_SDC) MEMBER_SCRIPTS=$(MEMBER_SCRIPTS) PNR_HOOKS=$(PNR_HOOKS) SET_RC=$(ASAP7_DIR)/setRC.tcl \
	TECH_LEF='$(ASAP7_TECH_LEF)' CELL_LEFS='$(ASAP7_CELL_LEFS)' SRAM_LEFS='$(ASAP7_SRAM_LEFS)' \
	SLOW_LIBS='$(ASAP7_SLOW_LIBS) $(ASAP7_SRAM_LIBS)' DONT_USE='$(MEMBER_DONT_USE)'
ECO_SETUP = $(MEMBER_SETUP) $(MEMBER_SCRIPTS)/corner_report.tcl $(ECO_SCRIPTS)/boundary.tcl

.PHONY: member-eco eco-synth eco-except eco-except-check
member-eco: $(ECO_BUILD)/6_final.gds $(ECO_BUILD)/6_final.spef $(ECO_BUILD)/lag_member.lef \
	$(ECO_BUILD)/lag_member_typical.lib $(ECO_BUILD)/lag_member_fast.lib eco-except-check
eco-synth: $(ECO_BUILD)/1_synth.v

# the new RTL through the partition's own synthesis script
$(ECO_BUILD)/1_synth.inputs: member-inputs
	$(call member_stamp,$(ECO_RTL) $(MEMBER_SDC) tools/synth.tcl,$(ASAP7_SLOW_LIBS) $(ASAP7_SRAM_LIBS) $(MEMBER_SYNTH_DONT_USE) $(MEMBER_SYNTH_EFFORT))

$(ECO_BUILD)/1_synth.v: $(ECO_BUILD)/1_synth.inputs
	SYNTH_THREADS=$(MEMBER_THREADS) SYNTH_TOP=lag_member SYNTH_RTL='$(ECO_RTL)' \
	SYNTH_LIBS='$(ASAP7_SLOW_LIBS) $(ASAP7_SRAM_LIBS)' SYNTH_LEFS='$(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ASAP7_SRAM_LEFS)' \
	SYNTH_DONT_USE='$(MEMBER_SYNTH_DONT_USE)' SYNTH_SDC=$(MEMBER_SDC) SYNTH_EFFORT=$(MEMBER_SYNTH_EFFORT) \
	SYNTH_REPORTS=$(ECO_BUILD) SYNTH_OUT=$@.new \
	$(SYNTHESIZE) > $(ECO_BUILD)/1_synth.log 2>&1
	mv $@.new $@

# registers whose next state differs, and their cones in the new netlist
ECO_COMPARE = scripts/eco/compare.py scripts/eco/netlist.py scripts/eco/functions.py
ECO_COMPARE_LIBS = $(filter-out %_SEQ_LVT_SS_nldm_220123.lib %_SEQ_RVT_SS_nldm_220123.lib %_SEQ_SLVT_SS_nldm_220123.lib,$(ASAP7_SLOW_LIBS))

$(ECO_BUILD)/patch_data.tcl: $(MEMBER_BUILD)/1_synth.v $(ECO_BUILD)/1_synth.v $(ECO_COMPARE)
	$(PYTHON) scripts/eco/compare.py --released $(MEMBER_BUILD)/1_synth.v --new $(ECO_BUILD)/1_synth.v \
	  --liberty $(ECO_COMPARE_LIBS) --output $(ECO_BUILD)/patch.json --tcl $@.new > $(ECO_BUILD)/compare.log
	mv $@.new $@

$(ECO_BUILD)/7_1_patch.inputs: $(ECO_BUILD)/patch_data.tcl member-inputs
	$(call member_stamp,$< $(ECO_START).def $(ECO_SETUP) $(ECO_SCRIPTS)/patch.tcl,$(ASAP7_SLOW_LIBS) $(MEMBER_DONT_USE))

$(ECO_BUILD)/7_1_patch.odb: $(ECO_BUILD)/7_1_patch.inputs
	$(ECO_ENV) ECO_START=$(ECO_START).odb ECO_PATCH=$(ECO_BUILD)/patch_data.tcl \
	$(PLACE_AND_ROUTE) $(ECO_SCRIPTS)/patch.tcl > $(ECO_BUILD)/7_1_patch.log 2>&1

$(ECO_BUILD)/7_2_place.inputs: $(ECO_BUILD)/7_1_patch.odb member-inputs
	$(call member_stamp,$< $(ECO_START_CHAINS) $(ECO_SETUP) $(ECO_SCRIPTS)/place.tcl,$(ASAP7_SLOW_LIBS) $(MEMBER_DONT_USE) $(MEMBER_FILL_CELLS))

$(ECO_BUILD)/7_2_place.odb: $(ECO_BUILD)/7_2_place.inputs
	$(ECO_ENV) ECO_START_CHAINS=$(ECO_START_CHAINS) FILL_CELLS='$(MEMBER_FILL_CELLS)' \
	$(PLACE_AND_ROUTE) $(ECO_SCRIPTS)/place.tcl > $(ECO_BUILD)/7_2_place.log 2>&1

$(ECO_BUILD)/7_3_route.inputs: $(ECO_BUILD)/7_2_place.odb member-inputs
	$(call member_stamp,$< $(ECO_SETUP) $(ECO_SCRIPTS)/route.tcl,$(ASAP7_SLOW_LIBS) $(MEMBER_DONT_USE))

$(ECO_BUILD)/7_3_route.odb: $(ECO_BUILD)/7_3_route.inputs
	$(ECO_ENV) $(PLACE_AND_ROUTE) $(ECO_SCRIPTS)/route.tcl > $(ECO_BUILD)/7_3_route.log 2>&1

# output ports held to their released slack by threshold swaps on their pin
# paths, against the released layout's own figures
$(ECO_BUILD)/ports_released.txt: $(ECO_START).odb $(ECO_SCRIPTS)/port_slack.tcl
	@mkdir -p $(@D)
	$(MEMBER_ENV) FAST_LIBS='$(MEMBER_FAST_LIBS)' PORT_SLACKS=$@.new \
	$(PLACE_AND_ROUTE) $(ECO_SCRIPTS)/port_slack.tcl > $(ECO_BUILD)/ports_released.log 2>&1
	mv $@.new $@

$(ECO_BUILD)/7_4_boundary.inputs: $(ECO_BUILD)/7_3_route.odb $(ECO_BUILD)/ports_released.txt member-inputs
	$(call member_stamp,$< $(ECO_BUILD)/ports_released.txt $(ECO_SETUP) $(ECO_SCRIPTS)/boundary_repair.tcl,$(ASAP7_SLOW_LIBS) $(MEMBER_FAST_LIBS) $(MEMBER_RCX_RULES))

$(ECO_BUILD)/7_4_boundary.odb: $(ECO_BUILD)/7_4_boundary.inputs
	$(ECO_ENV) FAST_LIBS='$(MEMBER_FAST_LIBS)' RCX_RULES=$(MEMBER_RCX_RULES) PORT_SLACKS=$(ECO_BUILD)/ports_released.txt \
	$(PLACE_AND_ROUTE) $(ECO_SCRIPTS)/boundary_repair.tcl > $(ECO_BUILD)/7_4_boundary.log 2>&1

# final database, netlist, parasitics and figures, as the base's last stage
$(ECO_BUILD)/6_final.inputs: $(ECO_BUILD)/7_4_boundary.odb member-inputs
	$(call member_stamp,$< $(ECO_SETUP) $(ECO_SCRIPTS)/final.tcl,$(ASAP7_SLOW_LIBS) $(MEMBER_FAST_LIBS) $(MEMBER_RCX_RULES))

$(ECO_BUILD)/6_final.spef: $(ECO_BUILD)/6_final.odb
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.inputs
	$(ECO_ENV) FAST_LIBS='$(MEMBER_FAST_LIBS)' RCX_RULES=$(MEMBER_RCX_RULES) ECO_FINAL_FROM=7_4_boundary \
	$(PLACE_AND_ROUTE) $(ECO_SCRIPTS)/final.tcl > $(ECO_BUILD)/6_final.log 2>&1

$(ECO_BUILD)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ASAP7_SRAM_LEFS) --reference-dir $(ECO_BUILD)

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/klayout.lyt
	cd $(ECO_BUILD) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=lag_member -rd in_def=6_final.def \
	  -rd in_files='$(MEMBER_GDS_CELLS)' -rd seal_file= -rd layer_map= -rd out_file=6_final.new.gds \
	  -rd tech_file=klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1
	$(PYTHON_EXE) -c "$$MEMBER_VIA_CHECK" $(ECO_BUILD)/6_final.new.gds $(ECO_BUILD)/6_final.def >> $(ECO_BUILD)/gds.log
	mv $(ECO_BUILD)/6_final.new.gds $@

# abstract and timing views of the ECO'd partition, one corner per session
$(ECO_BUILD)/lag_member.lef: $(ECO_BUILD)/6_final.odb $(MEMBER_SCRIPTS)/abstract.tcl $(MEMBER_SCRIPTS)/abstract_source.tcl
	$(ECO_ENV) MEMBER_ABSTRACT_FROM=6_final \
	$(PLACE_AND_ROUTE) $(MEMBER_SCRIPTS)/abstract.tcl > $(ECO_BUILD)/abstract.log 2>&1
$(ECO_BUILD)/lag_member_slow.lib: $(ECO_BUILD)/lag_member.lef

$(ECO_BUILD)/lag_member_typical.lib: $(ECO_BUILD)/6_final.odb $(MEMBER_SCRIPTS)/view.tcl $(MEMBER_SCRIPTS)/abstract_source.tcl
	$(ECO_ENV) MEMBER_ABSTRACT_FROM=6_final VIEW_NAME=typical \
	VIEW_LIBS='$(call ASAP7_CORNER_LIBS,TT) $(ASAP7_SRAM_LIBS)' \
	$(PLACE_AND_ROUTE) $(MEMBER_SCRIPTS)/view.tcl > $(ECO_BUILD)/view_typical.log 2>&1

$(ECO_BUILD)/lag_member_fast.lib: $(ECO_BUILD)/6_final.odb $(MEMBER_SCRIPTS)/view.tcl $(MEMBER_SCRIPTS)/abstract_source.tcl
	$(ECO_ENV) MEMBER_ABSTRACT_FROM=6_final VIEW_NAME=fast \
	VIEW_LIBS='$(call ASAP7_CORNER_LIBS,FF) $(ASAP7_SRAM_LIBS)' \
	$(PLACE_AND_ROUTE) $(MEMBER_SCRIPTS)/view.tcl > $(ECO_BUILD)/view_fast.log 2>&1

# the frozen check's exceptions: generated from what the ECO removed and
# displaced, committed beside the sign-off configuration, and held to it
ECO_EXCEPT = signoff/lag_member_eco.except.toml
$(ECO_BUILD)/except.toml: $(ECO_BUILD)/7_2_place.odb scripts/eco/frozen_except.py
	$(PYTHON) scripts/eco/frozen_except.py --cells $(ECO_BUILD)/eco_cells.txt \
	  --spares $(ECO_BUILD)/eco_spares.txt --leaf-buffers $(ECO_BUILD)/eco_leaf_buffers.txt --output $@

eco-except: $(ECO_BUILD)/except.toml
	cp $< $(ECO_EXCEPT)

eco-except-check: $(ECO_BUILD)/except.toml
	@cmp -s $< $(ECO_EXCEPT) || { echo "$(ECO_EXCEPT) differs from what the ECO removed and displaced; run make eco-except"; exit 1; }
	@echo "$(ECO_EXCEPT) names exactly what the ECO removed and displaced"

# the ECO's record: each joined clock leaf on the released and the ECO'd
# layout, and a picture of the new and spare cells
.PHONY: eco-report
eco-report: $(ECO_BUILD)/leaves_released.txt $(ECO_BUILD)/leaves_eco.txt doc/images/lag_member_eco_cells.png \
	doc/handoff_eco/spare_cells.rst

doc/handoff_eco/spare_cells.rst: $(ECO_BUILD)/6_final.odb scripts/eco/spares_table.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco/spares_table.py --def $(ECO_BUILD)/6_final.def --output $@

$(ECO_BUILD)/leaves_released.txt: $(MEMBER_BUILD)/6_final.odb $(ECO_BUILD)/7_2_place.odb $(ECO_SCRIPTS)/leaves.tcl
	$(MEMBER_ENV) ECO_SCRIPTS=$(ECO_SCRIPTS) FAST_LIBS='$(MEMBER_FAST_LIBS)' ECO_CELLS=$(ECO_BUILD)/eco_cells.txt ECO_LEAVES=$(ECO_BUILD)/eco_leaves.txt \
	LEAF_REPORT=$@ $(PLACE_AND_ROUTE) $(ECO_SCRIPTS)/leaves.tcl > $(ECO_BUILD)/leaves_released.log 2>&1

$(ECO_BUILD)/leaves_eco.txt: $(ECO_BUILD)/6_final.odb $(ECO_SCRIPTS)/leaves.tcl
	$(ECO_ENV) FAST_LIBS='$(MEMBER_FAST_LIBS)' ECO_CELLS=$(ECO_BUILD)/eco_cells.txt ECO_LEAVES=$(ECO_BUILD)/eco_leaves.txt \
	LEAF_REPORT=$@ $(PLACE_AND_ROUTE) $(ECO_SCRIPTS)/leaves.tcl > $(ECO_BUILD)/leaves_eco.log 2>&1

doc/images/lag_member_eco_cells.png: $(ECO_BUILD)/6_final.odb scripts/eco/picture.py
	$(PYTHON_EXE) scripts/eco/picture.py --def $(ECO_BUILD)/6_final.def \
	  --lef $(ASAP7_CELL_LEFS) $(ASAP7_SRAM_LEFS) --cells $(ECO_BUILD)/eco_cells.txt --spares $(ECO_BUILD)/eco_spares.txt \
	  --output $(ECO_BUILD)/eco_cells.png
	convert $(ECO_BUILD)/eco_cells.png -strip -colors 16 PNG8:$@

# the routed gate on the ECO'd layout, whose incremental route starts from
# the released partition's global route
.PHONY: member-eco-routed-check
member-eco-routed-check:
	$(PYTHON) scripts/check_flow.py --level lag_member --figures $(ECO_BUILD)/6_final.figures \
	  --drc $(ECO_BUILD)/7_3_route.drc.rpt --route-logs $(MEMBER_BUILD)/5_route.log $(ECO_BUILD)/7_3_route.log \
	  --overflow-pattern '$(ROUTE_OVERFLOW_PATTERN)'
