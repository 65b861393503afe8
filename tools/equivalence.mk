# equivalence of each level's last netlist with its RTL, scan_en and
# test_mode held at 0 and the scan outputs taken off both sides
EQ_PROVE = $(PROVE)
EQ_REFERENCE = gatesyn ref
EQ_THREADS = 2
EQ_MEMBER_WALL_S = 900
EQ_TOP_WALL_S = 2700

# the checker refuses paths through a symbolic link, and build is one
eq_dir = $(abspath $(realpath $(BUILD)))/scan_eq/eq_$(1)

EQ_LIBERTY = $(ASAP7_SLOW_LIBS) $(ASAP7_SRAM_LIBS)

.PHONY: equivalence equivalence-member equivalence-top eq-stages-top

# both levels run, even when the first fails
equivalence:
	@status=0; \
	$(MAKE) --no-print-directory equivalence-member || status=1; \
	$(MAKE) --no-print-directory equivalence-top || status=1; \
	exit $$status

# $(call eq_job,level,template,wall seconds)
define eq_job
	@sed -e "s|@LIBERTY@|$$(printf "'%s', " $(EQ_LIBERTY) | sed 's/, $$//')|" \
	  -e 's|@WALL@|$(3)|' -e 's|@THREADS@|$(EQ_THREADS)|' tools/equivalence/$(2).yaml > $(call eq_dir,$(1))/job.yaml
endef

# only exit 0 passes: 1 is a difference, 2 no answer within the budget, and
# the rest a job or input that the checker refused
define eq_run
	@cd $(call eq_dir,$(1)) && rm -f report.json eqcheck.log && \
	timeout $$(( $(2) + 600 )) $(EQ_PROVE) --config job.yaml > run.log 2>&1; \
	status=$$?; \
	{ grep -o 'Verdict: .*' $(call eq_dir,$(1))/run.log || tail -n 3 $(call eq_dir,$(1))/run.log; } | tail -n 3 | cut -c 1-400; \
	if [ $$status -ne 0 ]; then echo "FAIL: equivalence of $(1), exit $$status, see $(call eq_dir,$(1))/run.log"; exit 1; fi
endef

equivalence-member: scan-netlist-member
	@rm -rf $(call eq_dir,member)/in && mkdir -p $(call eq_dir,member)/in
	$(EQ_REFERENCE) --top lag_member $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
	  --findings $(call eq_dir,member)/in/findings.txt -o $(call eq_dir,member)/in/ref.v $(MEMBER_RTL) \
	  > $(call eq_dir,member)/ref.log 2>&1
	$(PYTHON) tools/equivalence/drop_port.py $(SCAN_MEMBER_NETLIST) --module lag_member --port scan_out \
	  --out $(call eq_dir,member)/in/net.v
	$(call eq_job,member,lag_member,$(EQ_MEMBER_WALL_S))
	$(call eq_run,member,$(EQ_MEMBER_WALL_S))

# the top's synthesis again, by the same script from the same inputs, writes
# the inner stages that guide the proof; its netlist must be the flow's
eq-stages-top:
	@mkdir -p $(call eq_dir,top)/in
	$(TOP_ENV) TOP_BUILD=$(call eq_dir,top) TOP_THREADS=$(EQ_THREADS) TOP_RTL='$(TOP_RTL)' \
	SYNTH_DONT_USE='$(TOP_SYNTH_DONT_USE)' SYNTH_OUT=$(call eq_dir,top)/1_synth.v \
	EQ_STAGES=$(call eq_dir,top)/in/stages EQ_SYNTH_SCRIPT=tools/synth_top.tcl \
	gatesyn tools/equivalence/synth_stages.tcl > $(call eq_dir,top)/synth.log 2>&1
	@if cmp -s $(call eq_dir,top)/1_synth.v $(TOP_BUILD)/1_synth.v; then \
	  echo "synthesis with stages gave the flow's netlist"; \
	else \
	  echo "FAIL: synthesis with stages gave another netlist than $(TOP_BUILD)/1_synth.v, which is behind its inputs"; exit 1; \
	fi

# the partition is a macro of its slow view on both sides, compared at its
# pins alone, as the top's synthesis read it
equivalence-top: scan-netlist-top eq-stages-top
	@mkdir -p $(call eq_dir,top)/in
	cp $(MEMBER_LIB) $(call eq_dir,top)/in/lag_member.lib
	$(EQ_REFERENCE) --top lag_tx --blackbox lag_member $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
	  --findings $(call eq_dir,top)/in/findings.txt -o $(call eq_dir,top)/in/ref.v $(TOP_RTL) \
	  > $(call eq_dir,top)/ref.log 2>&1
	$(PYTHON) tools/equivalence/drop_port.py $(SCAN_TOP_NETLIST) --module lag_tx --port scan_out \
	  --out $(call eq_dir,top)/in/net.v
	$(call eq_job,top,lag_tx,$(EQ_TOP_WALL_S))
	$(call eq_run,top,$(EQ_TOP_WALL_S))
