# equivalence of each level's last netlist with its RTL, scan_en and
# test_mode held at 0 and the scan outputs taken off both sides
EQ_PROVE = $(PROVE)
EQ_REFERENCE = gatesyn ref
EQ_THREADS = 2
EQ_MEMBER_WALL_S = 900
EQ_TOP_WALL_S = 2700

# the checker refuses paths through a symbolic link, and build is one
eq_dir = $(abspath $(realpath $(BUILD)))/scan_eq/eq_$(1)
EQ_TOP_DIR = $(call eq_dir,$(TOP_LEVEL))

EQ_LIBERTY = $(ASAP7_SLOW_LIBS) $(ASAP7_SRAM_LIBS)

.PHONY: equivalence equivalence-member equivalence-top eq-stages-top

# both levels run, even when the first fails
equivalence:
	@status=0; \
	$(MAKE) --no-print-directory equivalence-member || status=1; \
	$(MAKE) --no-print-directory equivalence-top || status=1; \
	exit $$status

# $(call eq_job,folder,template,wall seconds,top module)
define eq_job
	@sed -e "s|@LIBERTY@|$$(printf "'%s', " $(EQ_LIBERTY) | sed 's/, $$//')|" \
	  -e 's|@WALL@|$(3)|' -e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@TOP@|$(4)|' \
	  tools/equivalence/$(2).yaml > $(1)/job.yaml
endef

# only exit 0 passes: 1 is a difference, 2 no answer within the budget, and
# the rest a job or input that the checker refused
# $(call eq_run,folder,wall seconds,level)
define eq_run
	@cd $(1) && rm -f report.json eqcheck.log && \
	timeout $$(( $(2) + 600 )) $(EQ_PROVE) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	{ grep -o 'Verdict: .*' $(1)/run.log || tail -n 3 $(1)/run.log; } | tail -n 3 | cut -c 1-400; \
	if [ $$status -ne 0 ]; then echo "FAIL: equivalence of $(3), exit $$status, see $(1)/run.log"; exit 1; fi
endef

equivalence-member: scan-netlist-partition
	@rm -rf $(call eq_dir,member)/in && mkdir -p $(call eq_dir,member)/in
	$(EQ_REFERENCE) --top lag_member $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
	  --findings $(call eq_dir,member)/in/findings.txt -o $(call eq_dir,member)/in/ref.v $(MEMBER_RTL) \
	  > $(call eq_dir,member)/ref.log 2>&1
	$(PYTHON) tools/equivalence/drop_port.py $(SCAN_MEMBER_NETLIST) --module lag_member --port scan_out \
	  --out $(call eq_dir,member)/in/net.v
	$(call eq_job,$(call eq_dir,member),lag_member,$(EQ_MEMBER_WALL_S),lag_member)
	$(call eq_run,$(call eq_dir,member),$(EQ_MEMBER_WALL_S),member)

# the top's synthesis again, by the same script from the same inputs, writes
# the inner stages that guide the proof; its netlist must be the flow's
eq-stages-top:
	@mkdir -p $(EQ_TOP_DIR)/in
	$(TOP_ENV) TOP_BUILD=$(EQ_TOP_DIR) TOP_THREADS=$(EQ_THREADS) TOP_RTL='$(TOP_RTL)' \
	SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' SYNTH_OUT=$(EQ_TOP_DIR)/1_synth.v \
	EQ_STAGES=$(EQ_TOP_DIR)/in/stages EQ_SYNTH_SCRIPT=tools/synth_top.tcl \
	gatesyn tools/equivalence/synth_stages.tcl > $(EQ_TOP_DIR)/synth.log 2>&1
	@if cmp -s $(EQ_TOP_DIR)/1_synth.v $(TOP_BUILD)/1_synth.v; then \
	  echo "synthesis with stages gave the flow's netlist"; \
	else \
	  echo "FAIL: synthesis with stages gave another netlist than $(TOP_BUILD)/1_synth.v, which is behind its inputs"; exit 1; \
	fi

# the partition is a macro of its slow view on both sides, compared at its
# pins alone, as the top's synthesis read it
equivalence-top: scan-netlist-top eq-stages-top
	@mkdir -p $(EQ_TOP_DIR)/in
	cp $(MEMBER_LIB) $(EQ_TOP_DIR)/in/lag_member.lib
	$(EQ_REFERENCE) --top $(TOP_LEVEL) --blackbox lag_member $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
	  --findings $(EQ_TOP_DIR)/in/findings.txt -o $(EQ_TOP_DIR)/in/ref.v $(TOP_RTL) \
	  > $(EQ_TOP_DIR)/ref.log 2>&1
	$(PYTHON) tools/equivalence/drop_port.py $(SCAN_TOP_NETLIST) --module $(TOP_LEVEL) --port scan_out \
	  --out $(EQ_TOP_DIR)/in/net.v
	$(call eq_job,$(EQ_TOP_DIR),top,$(EQ_TOP_WALL_S),$(TOP_LEVEL))
	$(call eq_run,$(EQ_TOP_DIR),$(EQ_TOP_WALL_S),$(TOP_LEVEL))
